// ============================================================
// sic_weight_error.sv
// A priori error pass for both chains
// ============================================================

module sic_weight_error (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic         capture,
  input  logic [1:0]   capture_quarter,
  input  logic         fresh,
  input  logic [127:0] weights,
  input  logic [255:0] regressor,
  input  logic [63:0]  observation,

  output logic         error_valid,
  output logic [63:0]  error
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
  // Weight capture, one quarter every 4 cycles
  // ------------------------------------------------------------

  logic         start;
  logic         capture_clk;
  logic         start_clk;
  logic [127:0] weight_q;
  logic [63:0]  late_regressor_q;
  logic         fresh_q;

  assign start = capture && (capture_quarter == 2'd0);

  sic_clock_gate u_capture_gate (
    .clk     (clk),
    .en      (capture),
    .test_en (test_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    weight_q <= weights;
  end

  sic_clock_gate u_start_gate (
    .clk     (clk),
    .en      (start),
    .test_en (test_en),
    .gclk    (start_clk)
  );

  // Regressor taps 6 and 7 are kept apart, because an UPDATE issued 17 cycles
  // later reloads the regressor before chain 1 has used them.
  always_ff @(posedge start_clk) begin
    late_regressor_q <= regressor[255:192];
    fresh_q          <= fresh;
  end

  // ------------------------------------------------------------
  // Tap sequence, chain 0 taps 0-7 then chain 1 taps 0-7
  // ------------------------------------------------------------

  logic       tap_active_q;
  logic [3:0] tap_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_active_q <= 1'b0;
    end else if (start) begin
      tap_active_q <= 1'b1;
    end else if (tap_q == 4'd15) begin
      tap_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      tap_q <= 4'd0;
    end else if (tap_active_q) begin
      tap_q <= tap_q + 4'd1;
    end
  end

  // ------------------------------------------------------------
  // Operand select
  // ------------------------------------------------------------

  // Three real products per complex product: with w = a + jb and x = c + jd,
  // k1 = c(a - b), k2 = a(d - c) and k3 = b(c + d) give Re(conj(w) x) = k1 + k3
  // and Im(conj(w) x) = k1 + k2.
  logic [31:0]        weight_tap;
  logic [31:0]        regressor_tap;
  logic signed [15:0] weight_real;
  logic signed [15:0] weight_imag;
  logic signed [15:0] regressor_real;
  logic signed [15:0] regressor_imag;
  logic signed [15:0] operand_regressor_real_q;
  logic signed [16:0] operand_weight_difference_q;
  logic signed [15:0] operand_weight_real_q;
  logic signed [16:0] operand_regressor_difference_q;
  logic signed [15:0] operand_weight_imag_q;
  logic signed [16:0] operand_regressor_sum_q;
  logic               operand_valid_q;
  logic [3:0]         operand_tap_q;

  assign weight_tap     = weight_q[tap_q[1:0]*32 +: 32];
  assign regressor_tap  = (tap_q[3:1] == 3'b111) ? late_regressor_q[tap_q[0]*32 +: 32]
                                                 : regressor[tap_q[2:0]*32 +: 32];

  // A fresh context has zero weights, so its products are forced to zero.
  assign weight_real    = fresh_q ? 16'sd0 : weight_tap[15:0];
  assign weight_imag    = fresh_q ? 16'sd0 : weight_tap[31:16];
  assign regressor_real = regressor_tap[15:0];
  assign regressor_imag = regressor_tap[31:16];

  always_ff @(posedge clk) begin
    operand_regressor_real_q       <= regressor_real;
    operand_weight_difference_q    <= 17'(weight_real) - 17'(weight_imag);
    operand_weight_real_q          <= weight_real;
    operand_regressor_difference_q <= 17'(regressor_imag) - 17'(regressor_real);
    operand_weight_imag_q          <= weight_imag;
    operand_regressor_sum_q        <= 17'(regressor_real) + 17'(regressor_imag);
    operand_tap_q                  <= tap_q;
  end

  // ------------------------------------------------------------
  // Products of conj(w) x
  // ------------------------------------------------------------

  logic signed [32:0] product_q [3];
  logic               product_valid_q;
  logic [3:0]         product_tap_q;

  always_ff @(posedge clk) begin
    product_q[0]  <= operand_regressor_real_q * operand_weight_difference_q;
    product_q[1]  <= operand_weight_real_q * operand_regressor_difference_q;
    product_q[2]  <= operand_weight_imag_q * operand_regressor_sum_q;
    product_tap_q <= operand_tap_q;
  end

  // ------------------------------------------------------------
  // Complex combine
  // ------------------------------------------------------------

  logic signed [32:0] combine_real_q;
  logic signed [32:0] combine_imag_q;
  logic               combine_valid_q;
  logic [3:0]         combine_tap_q;

  always_ff @(posedge clk) begin
    combine_real_q <= product_q[0] + product_q[2];
    combine_imag_q <= product_q[0] + product_q[1];
    combine_tap_q  <= product_tap_q;
  end

  // ------------------------------------------------------------
  // Accumulate from the observation
  // ------------------------------------------------------------

  // The accumulator starts at d * 2^13 + 4095 and subtracts each term, so that
  // its bits [35:13] are d - ((sum + 2^12) >>> 13) with no final adder.
  logic [31:0]        chain_observation;
  logic signed [35:0] initial_real;
  logic signed [35:0] initial_imag;
  logic signed [35:0] base_real;
  logic signed [35:0] base_imag;
  logic signed [35:0] accumulate_real_q;
  logic signed [35:0] accumulate_imag_q;
  logic               accumulate_last_q;
  logic               accumulate_chain_q;
  logic               chain_first;

  assign chain_observation = observation[combine_tap_q[3]*32 +: 32];
  assign initial_real        = {{7{chain_observation[15]}}, chain_observation[15:0], 13'h0fff};
  assign initial_imag        = {{7{chain_observation[31]}}, chain_observation[31:16], 13'h0fff};
  assign chain_first       = (combine_tap_q[2:0] == 3'd0);
  assign base_real         = chain_first ? initial_real : accumulate_real_q;
  assign base_imag         = chain_first ? initial_imag : accumulate_imag_q;

  always_ff @(posedge clk) begin
    if (combine_valid_q) begin
      accumulate_real_q <= base_real - 36'(combine_real_q);
      accumulate_imag_q <= base_imag - 36'(combine_imag_q);
    end
  end

  always_ff @(posedge clk) begin
    accumulate_chain_q <= combine_tap_q[3];
  end

  // ------------------------------------------------------------
  // Stage valids
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid_q   <= 1'b0;
      product_valid_q   <= 1'b0;
      combine_valid_q   <= 1'b0;
      accumulate_last_q <= 1'b0;
      error_valid       <= 1'b0;
    end else begin
      operand_valid_q   <= tap_active_q;
      product_valid_q   <= operand_valid_q;
      combine_valid_q   <= product_valid_q;
      accumulate_last_q <= combine_valid_q && (combine_tap_q[2:0] == 3'd7);
      error_valid       <= accumulate_last_q && accumulate_chain_q;
    end
  end

  // ------------------------------------------------------------
  // Saturated error, chain 0 low half
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (accumulate_last_q) begin
      if (accumulate_chain_q) begin
        error[47:32] <= saturate16(accumulate_real_q[35:13]);
        error[63:48] <= saturate16(accumulate_imag_q[35:13]);
      end else begin
        error[15:0]  <= saturate16(accumulate_real_q[35:13]);
        error[31:16] <= saturate16(accumulate_imag_q[35:13]);
      end
    end
  end

endmodule
