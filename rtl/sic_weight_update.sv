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
  input  logic [3:0]   gain_symbol,
  input  logic [2:0]   gain_pair,
  input  logic [63:0]  error,
  input  logic [511:0] weights,

  output logic         read_request,
  output logic [1:0]   read_quarter,
  output logic [7:0]   read_context,
  output logic         write_request,
  output logic [1:0]   write_quarter,
  output logic [7:0]   write_context,
  output logic         push,
  output logic [127:0] update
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
  // Scale sequence, G+1 to G+8
  // ------------------------------------------------------------

  // One 17x16 multiplier takes the high and then the low half of R for
  // e0 real, e0 imaginary, e1 real and e1 imaginary in turn. The imaginary
  // part uses the negated halves, since conj(e) negates it.
  logic       scale_active_q;
  logic [2:0] scale_step_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_active_q <= 1'b0;
    end else if (start) begin
      scale_active_q <= 1'b1;
    end else if (scale_step_q == 3'd7) begin
      scale_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      scale_step_q <= 3'd0;
    end else if (scale_active_q) begin
      scale_step_q <= scale_step_q + 3'd1;
    end
  end

  logic signed [16:0] half;
  logic signed [16:0] scale_operand_q;
  logic signed [15:0] error_operand_q;
  logic               scale_operand_valid_q;
  logic [2:0]         scale_operand_step_q;
  logic signed [32:0] scale_product_q;
  logic signed [32:0] scale_high_q;
  logic               scale_product_valid_q;
  logic [2:0]         scale_product_step_q;

  assign half = scale_step_q[0] ? {1'b0, reciprocal[15:0]} : {1'b0, reciprocal[31:16]};

  always_ff @(posedge clk) begin
    if (scale_active_q) begin
      scale_operand_q <= scale_step_q[1] ? -half : half;
      error_operand_q <= error[scale_step_q[2:1]*16 +: 16];
    end
  end

  always_ff @(posedge clk) begin
    scale_product_q      <= scale_operand_q * error_operand_q;
    scale_high_q         <= scale_product_q;
    scale_operand_step_q <= scale_step_q;
    scale_product_step_q <= scale_operand_step_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_operand_valid_q <= 1'b0;
      scale_product_valid_q <= 1'b0;
    end else begin
      scale_operand_valid_q <= scale_active_q;
      scale_product_valid_q <= scale_operand_valid_q;
    end
  end

  // ------------------------------------------------------------
  // U_j = (R * conj(e_j)) >>> 24
  // ------------------------------------------------------------

  // (R * e) >>> 24 is (high + (low >>> 16)) >>> 8. The result always fits
  // 24 bits, so the clamp to 24 bits never acts and is left out.
  logic [33:0]        scale_sum;
  logic signed [23:0] scale;
  logic               scale_done;
  logic signed [23:0] chain_real_q [2];
  logic signed [23:0] chain_imag_q [2];

  assign scale_sum  = 34'(scale_high_q) + 34'(scale_product_q >>> 16);
  assign scale      = scale_sum[31:8];
  assign scale_done = scale_product_valid_q && scale_product_step_q[0];

  always_ff @(posedge clk) begin
    if (scale_done && !scale_product_step_q[1]) begin
      chain_real_q[scale_product_step_q[2]] <= scale;
    end
    if (scale_done && scale_product_step_q[1]) begin
      chain_imag_q[scale_product_step_q[2]] <= scale;
    end
  end

  // ------------------------------------------------------------
  // Tap sequence, G+7 to G+22
  // ------------------------------------------------------------

  // Chain 0 taps 0-7 then chain 1 taps 0-7, one complex product a cycle.
  logic       tap_active_q;
  logic [3:0] tap_q;
  logic       tap_start;

  assign tap_start = scale_product_valid_q && (scale_product_step_q == 3'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_active_q <= 1'b0;
    end else if (tap_start) begin
      tap_active_q <= 1'b1;
    end else if (tap_q == 4'd15) begin
      tap_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tap_start) begin
      tap_q <= 4'd0;
    end else if (tap_active_q) begin
      tap_q <= tap_q + 4'd1;
    end
  end

  // ------------------------------------------------------------
  // Tail copy of the gain register
  // ------------------------------------------------------------

  // The pass runs to G+26, but the next gain may reload the gain register at
  // G+17. What the pass reads from then on (pi taps 2-7 of chain 1, the fresh
  // flag and the context) is copied at G+16 and read from the copy.
  logic         tail_load;
  logic         tail_clk;
  logic [191:0] tail_gain_q;
  logic         tail_fresh_q;
  logic [7:0]   tail_context_q;
  logic [2:0]   tail_tap;

  assign tail_load = tap_active_q && (tap_q == 4'd9);

  sic_clock_gate u_tail_gate (
    .clk     (clk),
    .en      (tail_load),
    .test_en (test_en),
    .gclk    (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_gain_q    <= gain[255:64];
    tail_fresh_q   <= fresh;
    tail_context_q <= gain_context;
  end

  // ------------------------------------------------------------
  // Operands of pi_i * U_j
  // ------------------------------------------------------------

  // Three real products per complex product: with U = a + jb and pi = c + jd,
  // k1 = a(c + d), k2 = c(b - a) and k3 = d(a + b) give re = k1 - k3 and
  // im = k1 + k2. The sums of a and b are formed once for each chain.
  logic [31:0]        gain_value;
  logic signed [23:0] current_real_q;
  logic signed [24:0] current_difference_q;
  logic signed [24:0] current_sum_q;
  logic signed [15:0] gain_real_q;
  logic signed [15:0] gain_imag_q;
  logic signed [16:0] gain_sum_q;
  logic               operand_valid_q;
  logic [3:0]         operand_tap_q;

  assign tail_tap   = tap_q[2:0] - 3'd2;
  assign gain_value = (tap_q >= 4'd10) ? tail_gain_q[tail_tap*32 +: 32]
                                       : gain[tap_q[2:0]*32 +: 32];

  always_ff @(posedge clk) begin
    if (tap_active_q && (tap_q[2:0] == 3'd0)) begin
      current_real_q       <= chain_real_q[tap_q[3]];
      current_difference_q <= 25'(chain_imag_q[tap_q[3]]) - 25'(chain_real_q[tap_q[3]]);
      current_sum_q        <= 25'(chain_real_q[tap_q[3]]) + 25'(chain_imag_q[tap_q[3]]);
    end
  end

  always_ff @(posedge clk) begin
    if (tap_active_q) begin
      gain_real_q <= gain_value[15:0];
      gain_imag_q <= gain_value[31:16];
      gain_sum_q  <= 17'(signed'(gain_value[15:0])) + 17'(signed'(gain_value[31:16]));
    end
    operand_tap_q <= tap_q;
  end

  // ------------------------------------------------------------
  // Products and complex combine
  // ------------------------------------------------------------

  // Each product is registered as two partial products, by the low byte
  // and the high part of the gain operand, which the combine stage joins;
  // a whole 25x17 product in one cycle missed by 34 ps after global
  // routing.
  logic signed [33:0] product_low_q [3];
  logic signed [32:0] product_high_q [3];
  logic signed [40:0] product [3];
  logic               product_valid_q;
  logic [3:0]         product_tap_q;
  logic signed [40:0] combine_real_q;
  logic signed [40:0] combine_imag_q;
  logic               combine_valid_q;
  logic [3:0]         combine_tap_q;

  always_ff @(posedge clk) begin
    product_low_q[0]  <= current_real_q * signed'({1'b0, gain_sum_q[7:0]});
    product_high_q[0] <= current_real_q * signed'(gain_sum_q[16:8]);
    product_low_q[1]  <= current_difference_q * signed'({1'b0, gain_real_q[7:0]});
    product_high_q[1] <= current_difference_q * signed'(gain_real_q[15:8]);
    product_low_q[2]  <= current_sum_q * signed'({1'b0, gain_imag_q[7:0]});
    product_high_q[2] <= current_sum_q * signed'(gain_imag_q[15:8]);
    product_tap_q     <= operand_tap_q;
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      product[k] = (41'(product_high_q[k]) <<< 8) + 41'(product_low_q[k]);
    end
  end

  always_ff @(posedge clk) begin
    combine_real_q <= product[0] - product[2];
    combine_imag_q <= product[0] + product[1];
    combine_tap_q  <= product_tap_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      combine_valid_q <= 1'b0;
    end else begin
      operand_valid_q <= tap_active_q;
      product_valid_q <= operand_valid_q;
      combine_valid_q <= product_valid_q;
    end
  end

  // ------------------------------------------------------------
  // Old quarter, read 4 cycles apart
  // ------------------------------------------------------------

  // Quarter q is read at G+8+4q and taken at G+9+4q, one cycle before
  // its first tap reaches the add.
  logic         old_load;
  logic         old_clk;
  logic [127:0] old_q;

  assign read_request = tap_active_q && (tap_q[1:0] == 2'd0);
  assign old_load     = product_valid_q && (product_tap_q[1:0] == 2'd0);

  sic_clock_gate u_old_gate (
    .clk     (clk),
    .en      (old_load),
    .test_en (test_en),
    .gclk    (old_clk)
  );

  always_ff @(posedge old_clk) begin
    old_q <= weights[product_tap_q[3:2]*128 +: 128];
  end

  // ------------------------------------------------------------
  // Dither from the update's tag
  // ------------------------------------------------------------

  // The base of a pass is taken from the symbol number and subcarrier pair
  // of its tag one cycle before its first product, while the gain register
  // still holds them, and serves every tap of the pass. The dither and the
  // old tap are registered beside the combine stage, so that the dithered
  // add starts at registers.
  logic [15:0] pass_base_q;
  logic [15:0] dither_step [32];
  logic [15:0] dither_real_q;
  logic [15:0] dither_imag_q;
  logic [31:0] old_tap_q;

  always_ff @(posedge clk) begin
    if (operand_valid_q && (operand_tap_q == 4'd0)) begin
      pass_base_q <= sic_pkg::dither_base(gain_symbol, gain_pair);
    end
  end

  always_comb begin
    for (int m = 0; m < 32; m++) begin
      dither_step[m] = 16'(m * 40503);
    end
  end

  always_ff @(posedge clk) begin
    dither_real_q <= pass_base_q + dither_step[{product_tap_q, 1'b0}];
    dither_imag_q <= pass_base_q + dither_step[{product_tap_q, 1'b1}];
    old_tap_q     <= old_load ? weights[product_tap_q[3:2]*128 +: 32]
                              : old_q[product_tap_q[1:0]*32 +: 32];
  end

  // ------------------------------------------------------------
  // Dithered add to the old weight
  // ------------------------------------------------------------

  // The old tap sits above the 16-bit dither at bit 3, which folds the
  // rounding and the add into one adder.
  logic               pass_fresh;
  logic [31:0]        old_tap;
  logic [31:0]        new_tap;
  logic [15:0]        dither_real;
  logic [15:0]        dither_imag;
  logic signed [41:0] base_real;
  logic signed [41:0] base_imag;
  logic signed [41:0] sum_real;
  logic signed [41:0] sum_imag;

  assign pass_fresh     = (combine_tap_q >= 4'd7) ? tail_fresh_q : fresh;
  assign old_tap        = pass_fresh ? 32'd0 : old_tap_q;
  assign dither_real    = dither_real_q;
  assign dither_imag    = dither_imag_q;
  assign base_real      = {{7{old_tap[15]}}, old_tap[15:0], dither_real, 3'b000};
  assign base_imag      = {{7{old_tap[31]}}, old_tap[31:16], dither_imag, 3'b000};
  assign sum_real       = base_real + combine_real_q;
  assign sum_imag       = base_imag + combine_imag_q;
  assign new_tap[15:0]  = saturate16(sum_real[41:19]);
  assign new_tap[31:16] = saturate16(sum_imag[41:19]);

  // ------------------------------------------------------------
  // New quarter
  // ------------------------------------------------------------

  // Each new tap enters at the top. After its fourth tap the register holds
  // the new quarter for one cycle, in which it is written and queued.
  logic         new_clk;
  logic [127:0] new_q;

  sic_clock_gate u_new_gate (
    .clk     (clk),
    .en      (combine_valid_q),
    .test_en (test_en),
    .gclk    (new_clk)
  );

  always_ff @(posedge new_clk) begin
    new_q <= {new_tap, new_q[127:32]};
  end

  assign write_request = combine_valid_q && (combine_tap_q[1:0] == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push <= 1'b0;
    end else begin
      push <= write_request;
    end
  end

  assign update = new_q;

  // ------------------------------------------------------------
  // SRAM request contexts
  // ------------------------------------------------------------

  // Requests from G+17 on take the context from the tail copy. A read of one
  // pass and a write of the previous pass may fall in the same cycle, on
  // different quarters.
  assign read_quarter  = tap_q[3:2];
  assign read_context  = (tap_q >= 4'd10) ? tail_context_q : gain_context;
  assign write_quarter = combine_tap_q[3:2];
  assign write_context = (combine_tap_q >= 4'd4) ? tail_context_q : gain_context;

endmodule
