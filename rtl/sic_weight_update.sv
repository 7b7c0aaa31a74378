// ============================================================
// sic_weight_update.sv
// Gain-time weight update for both chains
// ============================================================

module sic_weight_update (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic         start,
  input  logic         fresh,
  input  logic [7:0]   gain_context,
  input  logic [255:0] gain,
  input  logic [31:0]  reciprocal,
  input  logic [63:0]  error,
  input  logic [511:0] weights,

  output logic         write_request,
  output logic         push,
  output logic [7:0]   update_context,
  output logic [511:0] update
);

  function automatic logic [15:0] saturate16(input logic signed [22:0] value);
    if (value > 23'sd32767) begin
      return 16'h7fff;
    end
    if (value < -23'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // ------------------------------------------------------------
  // Step counter, step s is cycle G+s
  // ------------------------------------------------------------

  logic       step_active_q;
  logic [3:0] step_q;
  logic       load_scale;
  logic       load_old;
  logic       load_update;
  logic       shift_in;
  logic [2:0] gain_tap;
  logic [2:0] shift_tap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_active_q <= 1'b0;
    end else if (start) begin
      step_active_q <= 1'b1;
    end else if (step_q == 4'd14) begin
      step_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      step_q <= 4'd1;
    end else if (step_active_q) begin
      step_q <= step_q + 4'd1;
    end
  end

  assign load_scale    = step_active_q && (step_q == 4'd1);
  assign load_old      = step_active_q && (step_q == 4'd2);
  assign load_update   = step_active_q && (step_q == 4'd3);
  assign shift_in      = step_active_q && (step_q >= 4'd6) && (step_q <= 4'd13);
  assign write_request = step_active_q && (step_q == 4'd13);
  assign push          = step_active_q && (step_q == 4'd14);
  assign gain_tap      = 3'(step_q - 4'd3);
  assign shift_tap     = 3'(step_q - 4'd6);

  // The pass ends at G+14, before the next gain can reload the gain register.
  assign update_context = gain_context;

  // ------------------------------------------------------------
  // Operands
  // ------------------------------------------------------------

  // Multiplier 4j+n serves chain j. In step 1 they form R * conj(e_j) from
  // the two halves of R; from step 3 they form pi_i * U_j.
  logic signed [16:0] scale_high;
  logic signed [16:0] scale_low;
  logic signed [16:0] scale_high_negated;
  logic signed [16:0] scale_low_negated;
  logic signed [23:0] operand_a_q [8];
  logic signed [15:0] operand_b_q [8];
  logic signed [23:0] update_scale [4];
  logic [31:0]        gain_value;

  assign scale_high         = {1'b0, reciprocal[31:16]};
  assign scale_low          = {1'b0, reciprocal[15:0]};
  assign scale_high_negated = -scale_high;
  assign scale_low_negated  = -scale_low;
  assign gain_value         = gain[gain_tap*32 +: 32];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (load_scale) begin
        operand_a_q[4*j+0] <= 24'(scale_high);
        operand_a_q[4*j+1] <= 24'(scale_low);
        operand_a_q[4*j+2] <= 24'(scale_high_negated);
        operand_a_q[4*j+3] <= 24'(scale_low_negated);
      end else if (load_update) begin
        operand_a_q[4*j+0] <= update_scale[2*j+0];
        operand_a_q[4*j+1] <= update_scale[2*j+1];
        operand_a_q[4*j+2] <= update_scale[2*j+1];
        operand_a_q[4*j+3] <= update_scale[2*j+0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (load_scale) begin
        operand_b_q[4*j+0] <= error[32*j+0  +: 16];
        operand_b_q[4*j+1] <= error[32*j+0  +: 16];
        operand_b_q[4*j+2] <= error[32*j+16 +: 16];
        operand_b_q[4*j+3] <= error[32*j+16 +: 16];
      end else begin
        operand_b_q[4*j+0] <= gain_value[15:0];
        operand_b_q[4*j+1] <= gain_value[31:16];
        operand_b_q[4*j+2] <= gain_value[15:0];
        operand_b_q[4*j+3] <= gain_value[31:16];
      end
    end
  end

  // ------------------------------------------------------------
  // Products
  // ------------------------------------------------------------

  logic signed [39:0] product_q [8];

  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      product_q[m] <= operand_a_q[m] * operand_b_q[m];
    end
  end

  // ------------------------------------------------------------
  // Scaled error U_j
  // ------------------------------------------------------------

  // (R * e) >>> 24 is (high product + (low product >>> 16)) >>> 8, and the
  // result always fits 24 bits, so the clamp to 24 bits is never active.
  logic [33:0] scale_sum [4];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      scale_sum[n]    = product_q[2*n][33:0] + 34'(product_q[2*n+1] >>> 16);
      update_scale[n] = scale_sum[n][31:8];
    end
  end

  // ------------------------------------------------------------
  // Complex combine of pi_i * U_j
  // ------------------------------------------------------------

  logic signed [40:0] combine_real_q [2];
  logic signed [40:0] combine_imag_q [2];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      combine_real_q[j] <= product_q[4*j+0] - product_q[4*j+1];
      combine_imag_q[j] <= product_q[4*j+2] + product_q[4*j+3];
    end
  end

  // ------------------------------------------------------------
  // Dither from the update counter
  // ------------------------------------------------------------

  // The counter advances at the push, so it holds n for the whole pass.
  logic [15:0] update_count_q;
  logic [15:0] count_reversed;
  logic [15:0] dither_step [32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_count_q <= 16'd0;
    end else if (push) begin
      update_count_q <= update_count_q + 16'd1;
    end
  end

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      count_reversed[b] = update_count_q[15-b];
    end
    for (int m = 0; m < 32; m++) begin
      dither_step[m] = 16'(m * 40503);
    end
  end

  // ------------------------------------------------------------
  // Dithered add to the old weight
  // ------------------------------------------------------------

  // The old tap sits above the 16-bit dither at bit 3, which folds the
  // rounding and the add into one adder.
  logic [31:0]        old_tap [2];
  logic [31:0]        new_tap [2];
  logic [15:0]        dither_real [2];
  logic [15:0]        dither_imag [2];
  logic signed [41:0] base_real [2];
  logic signed [41:0] base_imag [2];
  logic signed [41:0] sum_real [2];
  logic signed [41:0] sum_imag [2];
  logic [511:0]       assembly_q;

  assign old_tap[0] = fresh ? 32'd0 : assembly_q[31:0];
  assign old_tap[1] = fresh ? 32'd0 : assembly_q[287:256];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      dither_real[j]    = count_reversed ^ dither_step[{1'(j), shift_tap, 1'b0}];
      dither_imag[j]    = count_reversed ^ dither_step[{1'(j), shift_tap, 1'b1}];
      base_real[j]      = {{7{old_tap[j][15]}}, old_tap[j][15:0], dither_real[j], 3'b000};
      base_imag[j]      = {{7{old_tap[j][31]}}, old_tap[j][31:16], dither_imag[j], 3'b000};
      sum_real[j]       = base_real[j] + combine_real_q[j];
      sum_imag[j]       = base_imag[j] + combine_imag_q[j];
      new_tap[j][15:0]  = saturate16(sum_real[j][41:19]);
      new_tap[j][31:16] = saturate16(sum_imag[j][41:19]);
    end
  end

  // ------------------------------------------------------------
  // Weight assembly
  // ------------------------------------------------------------

  // Loaded with the old weights, then shifted one tap per step with the new
  // tap entering at the top, so the oldest remaining tap is always at bit 0.
  logic assembly_clk;

  sic_clock_gate u_assembly_gate (
    .clk     (clk),
    .en      (load_old || shift_in),
    .test_en (test_en),
    .gclk    (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    if (load_old) begin
      assembly_q <= weights;
    end else begin
      assembly_q[223:0]   <= assembly_q[255:32];
      assembly_q[255:224] <= new_tap[0];
      assembly_q[479:256] <= assembly_q[511:288];
      assembly_q[511:480] <= new_tap[1];
    end
  end

  assign update = assembly_q;

endmodule
