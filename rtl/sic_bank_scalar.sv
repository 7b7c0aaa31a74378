// ============================================================
// sic_bank_scalar.sv
// Scalar chain of the bank update
// ============================================================

module sic_bank_scalar #(
  parameter int UNITS = 2
) (
  input  logic                   clk,

  // Operands
  input  logic [255:0]           x,
  input  logic [UNITS-1:0][31:0] last_pi,
  input  logic [15:0]            lambda,
  input  logic [15:0]            pinit,
  input  logic [7:0][15:0]       diagonal,

  // Pair fetch control
  input  logic [2:0]             pair_op,
  input  logic [1:0]             pair_unit,
  input  logic [2:0]             pair_row,
  input  logic                   pair_first,

  // Schedule strobes
  input  logic                   trace_pair,
  input  logic                   trace_sum,
  input  logic                   trace_finish,
  input  logic                   den_ready,
  input  logic                   form_an,
  input  logic                   take_r,

  // Results
  output logic [31:0]            r_next,
  output logic [32:0]            r_scale,
  output logic [32:0]            c_scale,
  output logic                   fire,
  output logic                   restart
);

  localparam logic [2:0] OP_NONE     = 3'd0;
  localparam logic [2:0] OP_SUM      = 3'd1;
  localparam logic [2:0] OP_NORM     = 3'd2;
  localparam logic [2:0] OP_RHO_LO   = 3'd3;
  localparam logic [2:0] OP_RHO_HI   = 3'd4;
  localparam logic [2:0] OP_GAIN     = 3'd5;
  localparam logic [2:0] OP_TRACE_LO = 3'd6;
  localparam logic [2:0] OP_TRACE_HI = 3'd7;

  // ------------------------------------------------------------
  // Trace limit K = TP - 8 D
  // ------------------------------------------------------------

  logic signed [16:0] trace_pair_q [4];
  logic signed [18:0] trace_low_q;
  logic signed [18:0] trace_high_q;
  logic signed [20:0] limit_q;

  always_ff @(posedge clk) begin
    if (trace_pair) begin
      for (int k = 0; k < 4; k++) begin
        trace_pair_q[k] <= 17'(signed'(diagonal[2 * k])) + 17'(signed'(diagonal[2 * k + 1]));
      end
    end
    if (trace_sum) begin
      trace_low_q  <= 19'(trace_pair_q[0]) + 19'(trace_pair_q[1]);
      trace_high_q <= 19'(trace_pair_q[2]) + 19'(trace_pair_q[3]);
    end
    if (trace_finish) begin
      limit_q <= 21'(trace_low_q) + 21'(trace_high_q) - 21'({pinit, 3'b000});
    end
  end

  // ------------------------------------------------------------
  // Reciprocal unit, shared by den and b
  // ------------------------------------------------------------

  logic signed [36:0] sum_q;
  logic signed [27:0] den;
  logic signed [28:0] a_q;
  logic signed [28:0] b_q;
  logic               restart_q;
  logic [31:0]        recip_value;
  logic [4:0]         recip_shift;
  logic [23:0]        estimate;
  logic [31:0]        reciprocal;

  assign den = sum_q[36:9];

  // den = s + L because the sum starts from L << 9.
  always_ff @(posedge clk) begin
    if (den_ready) begin
      restart_q <= (den < 28'(signed'({1'b0, lambda})));
      a_q       <= 29'(den) - 29'sd65536;
      b_q       <= 29'(den) + 29'sd65536 - 29'(signed'({1'b0, lambda, 1'b0}));
    end
  end

  assign recip_value = den_ready ? 32'(den) : 32'(b_q);

  sic_bank_recip u_recip (
    .clk        (clk),
    .value      (recip_value),
    .shift      (recip_shift),
    .estimate   (estimate),
    .reciprocal (reciprocal)
  );

  logic signed [32:0] an_q;
  logic [31:0]        r_q;

  always_ff @(posedge clk) begin
    if (form_an) begin
      an_q <= 33'(a_q) <<< recip_shift;
    end
    if (take_r) begin
      r_q <= r_next;
    end
  end

  assign r_next = restart_q ? 32'd0 : reciprocal;

  // ------------------------------------------------------------
  // Pair fetch
  // ------------------------------------------------------------

  logic signed [15:0] rho_bypass;
  logic signed [32:0] c_rho_next;
  logic signed [32:0] c_rho_q;
  logic signed [35:0] norm_q;
  logic [31:0]        pi_operand;
  logic [31:0]        x_operand;
  logic signed [35:0] wide_value;
  logic signed [16:0] wide_factor;

  assign pi_operand = last_pi[pair_unit];
  assign x_operand  = x[32 * pair_row +: 32];

  always_comb begin
    case (pair_op)
      OP_RHO_LO,
      OP_RHO_HI: wide_value = 36'(an_q);
      OP_GAIN:   wide_value = 36'({1'b0, r_q});
      default:   wide_value = norm_q;
    endcase
    case (pair_op)
      OP_RHO_LO:   wide_factor = {1'b0, estimate[15:0]};
      OP_RHO_HI:   wide_factor = {9'd0, estimate[23:16]};
      OP_GAIN:     wide_factor = 17'(rho_bypass);
      OP_TRACE_LO: wide_factor = {1'b0, c_rho_next[15:0]};
      default:     wide_factor = c_rho_q[32:16];
    endcase
  end

  // Wide operands are split into two unsigned 16-bit lanes and a signed
  // 4-bit lane, so no lane multiplies more than 17x17 bits.
  logic signed [16:0] a0_q;
  logic signed [16:0] a1_q;
  logic signed [3:0]  a2_q;
  logic signed [16:0] b0_q;
  logic signed [16:0] b1_q;
  logic [2:0]         op_m_q;
  logic               first_m_q;

  always_ff @(posedge clk) begin
    case (pair_op)
      OP_SUM: begin
        a0_q <= 17'(signed'(x_operand[15:0]));
        a1_q <= 17'(signed'(x_operand[31:16]));
        a2_q <= 4'd0;
        b0_q <= 17'(signed'(pi_operand[15:0]));
        b1_q <= 17'(signed'(pi_operand[31:16]));
      end
      OP_NORM: begin
        a0_q <= 17'(signed'(pi_operand[15:0]));
        a1_q <= 17'(signed'(pi_operand[31:16]));
        a2_q <= 4'd0;
        b0_q <= 17'(signed'(pi_operand[15:0]));
        b1_q <= 17'(signed'(pi_operand[31:16]));
      end
      default: begin
        a0_q <= {1'b0, wide_value[15:0]};
        a1_q <= {1'b0, wide_value[31:16]};
        a2_q <= wide_value[35:32];
        b0_q <= wide_factor;
        b1_q <= wide_factor;
      end
    endcase
    op_m_q    <= pair_op;
    first_m_q <= pair_first;
  end

  // ------------------------------------------------------------
  // Pair multiply
  // ------------------------------------------------------------

  logic signed [33:0] p0_q;
  logic signed [33:0] p1_q;
  logic signed [20:0] p2_q;
  logic [2:0]         op_p_q;
  logic               first_p_q;

  always_ff @(posedge clk) begin
    p0_q      <= a0_q * b0_q;
    p1_q      <= a1_q * b1_q;
    p2_q      <= a2_q * b0_q;
    op_p_q    <= op_m_q;
    first_p_q <= first_m_q;
  end

  // ------------------------------------------------------------
  // Sums and wide products
  // ------------------------------------------------------------

  logic signed [53:0] wide;
  logic signed [53:0] hold_q;
  logic signed [53:0] wide_q;
  logic [2:0]         op_x_q;

  assign wide       = 54'(p0_q) + (54'(p1_q) <<< 16) + (54'(p2_q) <<< 32);
  assign c_rho_next = wide[47:15];

  always_ff @(posedge clk) begin
    if (op_p_q == OP_SUM) begin
      sum_q <= (first_p_q ? 37'({lambda, 9'd0}) : sum_q) + 37'(p0_q) + 37'(p1_q);
    end
    if (op_p_q == OP_NORM) begin
      norm_q <= (first_p_q ? 36'sd0 : norm_q) + 36'(p0_q) + 36'(p1_q);
    end
    if ((op_p_q == OP_RHO_LO) || (op_p_q == OP_TRACE_LO)) begin
      hold_q <= wide;
    end
    if (op_p_q == OP_GAIN) begin
      c_rho_q <= c_rho_next;
    end
    wide_q <= wide;
    op_x_q <= op_p_q;
  end

  // ------------------------------------------------------------
  // Joined products: rho and the trace rule
  // ------------------------------------------------------------

  logic signed [69:0] joined_q;
  logic [2:0]         op_j_q;
  logic signed [29:0] rho_wide;
  logic               fire_q;

  always_ff @(posedge clk) begin
    joined_q <= 70'(hold_q) + (70'(wide_q) <<< 16);
    op_j_q   <= op_x_q;
  end

  assign rho_wide = joined_q[69:40];

  always_comb begin
    if (rho_wide > 30'sd32767) begin
      rho_bypass = 16'sd32767;
    end else if (rho_wide < -30'sd32767) begin
      rho_bypass = -16'sd32767;
    end else begin
      rho_bypass = rho_wide[15:0];
    end
  end

  // trace_new > 8 D is the same as C * N < K * 2^43, and the low 43 bits
  // of the product cannot change that comparison.
  always_ff @(posedge clk) begin
    if (op_j_q == OP_TRACE_HI) begin
      fire_q <= (signed'(joined_q[69:43]) < 27'(limit_q));
    end
  end

  assign r_scale = {1'b0, r_q};
  assign c_scale = c_rho_q;
  assign fire    = fire_q;
  assign restart = restart_q;

endmodule
