// ============================================================
// sic_bank_cmac.sv
// Complex multiply-accumulate unit of the bank engine
// ============================================================

module sic_bank_cmac #(
  parameter int CANDIDATES = 26,
  parameter int SLOTS      = 4
) (
  input  logic                        clk,

  // Operand sources
  input  logic [CANDIDATES-1:0][31:0] p_candidates,
  input  logic [SLOTS-1:0][47:0]      g_candidates,
  input  logic [7:0][31:0]            pi,
  input  logic [31:0]                 x_column,
  input  logic [32:0]                 r_scale,
  input  logic [32:0]                 c_scale,
  input  logic [15:0]                 dither_seed,

  // Fetch control
  input  logic [1:0]                  mode,
  input  logic                        use_c,
  input  logic [4:0]                  p_select,
  input  logic [1:0]                  g_select,
  input  logic [2:0]                  b_select,
  input  logic                        conj,
  input  logic                        first,
  input  logic                        last,
  input  logic                        diag,
  input  logic [2:0]                  row,
  input  logic [5:0]                  entry,
  input  logic [5:0]                  component,

  // Results
  output logic                        pi_valid,
  output logic [31:0]                 pi_value,
  output logic [31:0]                 last_pi,
  output logic                        p_valid,
  output logic [5:0]                  p_entry,
  output logic [31:0]                 p_value,
  output logic                        g_valid,
  output logic                        g_final,
  output logic [47:0]                 g_value,
  output logic [2:0]                  g_row,
  output logic [2:0]                  out_row
);

  localparam logic [1:0] MODE_IDLE     = 2'd0;
  localparam logic [1:0] MODE_PRODUCT  = 2'd1;
  localparam logic [1:0] MODE_GAIN     = 2'd2;
  localparam logic [1:0] MODE_TRIANGLE = 2'd3;

  // ------------------------------------------------------------
  // Dither steps
  // ------------------------------------------------------------

  function automatic logic [64:0][15:0] build_steps();
    logic [64:0][15:0] steps;
    for (int m = 0; m < 65; m++) begin
      steps[m] = 16'((m * 40503) % 65536);
    end
    return steps;
  endfunction

  localparam logic [64:0][15:0] DITHER_STEP = build_steps();

  // ------------------------------------------------------------
  // Fetch
  // ------------------------------------------------------------

  logic [31:0] p_operand;
  logic [47:0] g_operand;
  logic [31:0] pi_operand;
  logic [32:0] scale;

  assign p_operand  = p_candidates[p_select];
  assign g_operand  = g_candidates[g_select];
  assign pi_operand = pi[b_select];
  assign scale      = use_c ? c_scale : r_scale;

  logic signed [23:0] a_re_q;
  logic signed [23:0] a_im_q;
  logic signed [15:0] b_re_q;
  logic signed [15:0] b_im_q;
  logic [31:0]        old_f_q;
  logic [15:0]        dither_re_f_q;
  logic [15:0]        dither_im_f_q;
  logic [1:0]         mode_f_q;
  logic               use_c_f_q;
  logic               conj_f_q;
  logic               first_f_q;
  logic               last_f_q;
  logic               diag_f_q;
  logic [2:0]         row_f_q;
  logic [5:0]         entry_f_q;

  always_ff @(posedge clk) begin
    case (mode)
      MODE_GAIN: begin
        a_re_q <= {1'b0, scale[22:0]};
        a_im_q <= 24'(signed'(scale[32:23]));
      end
      MODE_TRIANGLE: begin
        a_re_q <= g_operand[23:0];
        a_im_q <= g_operand[47:24];
      end
      default: begin
        a_re_q <= 24'(signed'(p_operand[15:0]));
        a_im_q <= 24'(signed'(p_operand[31:16]));
      end
    endcase
    if (mode == MODE_PRODUCT) begin
      b_re_q <= x_column[15:0];
      b_im_q <= x_column[31:16];
    end else begin
      b_re_q <= pi_operand[15:0];
      b_im_q <= pi_operand[31:16];
    end
    old_f_q       <= p_operand;
    dither_re_f_q <= dither_seed + DITHER_STEP[component];
    dither_im_f_q <= dither_seed + DITHER_STEP[{1'b0, component} + 7'd1];
    mode_f_q      <= mode;
    use_c_f_q     <= use_c;
    conj_f_q      <= conj;
    first_f_q     <= first;
    last_f_q      <= last;
    diag_f_q      <= diag;
    row_f_q       <= row;
    entry_f_q     <= entry;
  end

  // ------------------------------------------------------------
  // Partial products
  // ------------------------------------------------------------

  // Each 24x16 product is split into the 16 high and the 8 low bits of
  // the 24-bit operand, registered here and joined in the next stage.
  logic signed [3:0][15:0] a_high;
  logic signed [3:0][8:0]  a_low;
  logic signed [3:0][15:0] b_lane;

  always_comb begin
    a_high[0] = a_re_q[23:8];
    a_high[1] = a_im_q[23:8];
    a_high[2] = a_re_q[23:8];
    a_high[3] = a_im_q[23:8];
    a_low[0]  = {1'b0, a_re_q[7:0]};
    a_low[1]  = {1'b0, a_im_q[7:0]};
    a_low[2]  = {1'b0, a_re_q[7:0]};
    a_low[3]  = {1'b0, a_im_q[7:0]};
    b_lane[0] = b_re_q;
    b_lane[1] = b_im_q;
    b_lane[2] = b_im_q;
    b_lane[3] = b_re_q;
  end

  logic signed [31:0] high_q [4];
  logic signed [24:0] low_q  [4];
  logic [31:0]        old_h_q;
  logic [15:0]        dither_re_h_q;
  logic [15:0]        dither_im_h_q;
  logic [1:0]         mode_h_q;
  logic               use_c_h_q;
  logic               conj_h_q;
  logic               first_h_q;
  logic               last_h_q;
  logic               diag_h_q;
  logic [2:0]         row_h_q;
  logic [5:0]         entry_h_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      high_q[k] <= signed'(a_high[k]) * signed'(b_lane[k]);
      low_q[k]  <= signed'(a_low[k]) * signed'(b_lane[k]);
    end
    old_h_q       <= old_f_q;
    dither_re_h_q <= dither_re_f_q;
    dither_im_h_q <= dither_im_f_q;
    mode_h_q      <= mode_f_q;
    use_c_h_q     <= use_c_f_q;
    conj_h_q      <= conj_f_q;
    first_h_q     <= first_f_q;
    last_h_q      <= last_f_q;
    diag_h_q      <= diag_f_q;
    row_h_q       <= row_f_q;
    entry_h_q     <= entry_f_q;
  end

  // ------------------------------------------------------------
  // Products
  // ------------------------------------------------------------

  // A product that the combine subtracts is stored inverted, and the
  // combine adds the missing 1 as its carry. Triangle mode stores
  // ~(m0 + m1) for the real part, the accumulate stage supplies the 1.
  logic invert_m0;
  logic invert_m1;
  logic invert_m3;

  assign invert_m0 = (mode_h_q == MODE_TRIANGLE);
  assign invert_m1 = (mode_h_q == MODE_TRIANGLE) || ((mode_h_q == MODE_PRODUCT) && !conj_h_q);
  assign invert_m3 = (mode_h_q == MODE_TRIANGLE) || ((mode_h_q == MODE_PRODUCT) && conj_h_q);

  logic signed [39:0] product [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      product[k] = (40'(high_q[k]) <<< 8) + 40'(low_q[k]);
    end
  end

  logic signed [39:0] m0_q;
  logic signed [39:0] m1_q;
  logic signed [39:0] m2_q;
  logic signed [39:0] m3_q;
  logic               gain_m_q;
  logic               carry_re_m_q;
  logic               carry_im_m_q;
  logic [31:0]        old_m_q;
  logic [15:0]        dither_re_m_q;
  logic [15:0]        dither_im_m_q;
  logic [1:0]         mode_m_q;
  logic               use_c_m_q;
  logic               first_m_q;
  logic               last_m_q;
  logic               diag_m_q;
  logic [2:0]         row_m_q;
  logic [5:0]         entry_m_q;

  always_ff @(posedge clk) begin
    m0_q          <= invert_m0 ? ~product[0] : product[0];
    m1_q          <= invert_m1 ? ~product[1] : product[1];
    m2_q          <= product[2];
    m3_q          <= invert_m3 ? ~product[3] : product[3];
    gain_m_q      <= (mode_h_q == MODE_GAIN);
    carry_re_m_q  <= invert_m1;
    carry_im_m_q  <= invert_m3;
    old_m_q       <= old_h_q;
    dither_re_m_q <= dither_re_h_q;
    dither_im_m_q <= dither_im_h_q;
    mode_m_q      <= mode_h_q;
    use_c_m_q     <= use_c_h_q;
    first_m_q     <= first_h_q;
    last_m_q      <= last_h_q;
    diag_m_q      <= diag_h_q;
    row_m_q       <= row_h_q;
    entry_m_q     <= entry_h_q;
  end

  // ------------------------------------------------------------
  // Combine
  // ------------------------------------------------------------

  // Product mode: re = m0 -+ m1, im = m2 +- m3 (conjugated entry flips).
  // Triangle mode: re = ~Re(G conj(pi)), im = -Im(G conj(pi)).
  // Gain mode: the two halves of the 33-bit scale are joined.
  logic signed [48:0] re_addend;
  logic signed [48:0] im_addend;
  logic signed [48:0] combine_re;
  logic signed [48:0] combine_im;

  always_comb begin
    if (gain_m_q) begin
      re_addend = 49'(m3_q) <<< 23;
      im_addend = 49'(m1_q) <<< 23;
    end else begin
      re_addend = 49'(m1_q);
      im_addend = 49'(m3_q);
    end
    combine_re = 49'(m0_q) + re_addend + 49'(carry_re_m_q);
    combine_im = 49'(m2_q) + im_addend + 49'(carry_im_m_q);
  end

  logic signed [48:0] combine_re_q;
  logic signed [48:0] combine_im_q;
  logic [31:0]        old_c_q;
  logic [15:0]        dither_re_c_q;
  logic [15:0]        dither_im_c_q;
  logic               triangle_c_q;
  logic               gain_c_q;
  logic               product_c_q;
  logic               use_c_c_q;
  logic               first_c_q;
  logic               last_c_q;
  logic               diag_c_q;
  logic [2:0]         row_c_q;
  logic [5:0]         entry_c_q;

  always_ff @(posedge clk) begin
    combine_re_q  <= combine_re;
    combine_im_q  <= combine_im;
    old_c_q       <= old_m_q;
    dither_re_c_q <= dither_re_m_q;
    dither_im_c_q <= dither_im_m_q;
    triangle_c_q  <= (mode_m_q == MODE_TRIANGLE);
    gain_c_q      <= (mode_m_q == MODE_GAIN);
    product_c_q   <= (mode_m_q == MODE_PRODUCT);
    use_c_c_q     <= use_c_m_q;
    first_c_q     <= first_m_q;
    last_c_q      <= last_m_q;
    diag_c_q      <= diag_m_q;
    row_c_q       <= row_m_q;
    entry_c_q     <= entry_m_q;
  end

  // ------------------------------------------------------------
  // Accumulate and subtract
  // ------------------------------------------------------------

  // The sum register is the row accumulator: the columns of a row are
  // fetched in consecutive cycles. A new row starts from 2^12, the
  // rounding offset of the >>> 13. A triangle entry starts from
  // (P << 18) + (dither << 2), plus 1 for the inverted real product.
  logic signed [41:0] sum_re_q;
  logic signed [41:0] sum_im_q;
  logic signed [41:0] base_re;
  logic signed [41:0] base_im;

  always_comb begin
    if (triangle_c_q) begin
      base_re = 42'(signed'({old_c_q[15:0], dither_re_c_q, 2'b01}));
      base_im = 42'(signed'({old_c_q[31:16], dither_im_c_q, 2'b00}));
    end else if (first_c_q) begin
      base_re = 42'sd4096;
      base_im = 42'sd4096;
    end else begin
      base_re = sum_re_q;
      base_im = sum_im_q;
    end
  end

  logic       triangle_s_q;
  logic       product_s_q;
  logic       last_s_q;
  logic       diag_s_q;
  logic [2:0] row_s_q;
  logic [5:0] entry_s_q;

  always_ff @(posedge clk) begin
    sum_re_q     <= base_re + combine_re_q[41:0];
    sum_im_q     <= base_im + combine_im_q[41:0];
    triangle_s_q <= triangle_c_q;
    product_s_q  <= product_c_q;
    last_s_q     <= last_c_q;
    diag_s_q     <= diag_c_q;
    row_s_q      <= row_c_q;
    entry_s_q    <= entry_c_q;
  end

  // ------------------------------------------------------------
  // Round and saturate
  // ------------------------------------------------------------

  function automatic logic [15:0] saturate16(input logic signed [28:0] value);
    if (value > 29'sd32767) begin
      return 16'h7FFF;
    end else if (value < -29'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic [15:0] clamp_diagonal(input logic signed [23:0] value);
    if (value > 24'sd32767) begin
      return 16'h7FFF;
    end else if (value < 24'sd1) begin
      return 16'h0001;
    end else begin
      return value[15:0];
    end
  endfunction

  logic signed [23:0] entry_re;
  logic signed [23:0] entry_im;

  assign entry_re = sum_re_q[41:18];
  assign entry_im = sum_im_q[41:18];

  // ------------------------------------------------------------
  // Results
  // ------------------------------------------------------------

  assign pi_valid = product_s_q && last_s_q;
  assign pi_value = {saturate16(sum_im_q[41:13]), saturate16(sum_re_q[41:13])};
  assign p_valid  = triangle_s_q;
  assign p_entry  = entry_s_q;
  assign out_row  = row_s_q;

  always_comb begin
    if (diag_s_q) begin
      p_value = {16'd0, clamp_diagonal(entry_re)};
    end else begin
      p_value = {saturate16(29'(entry_im)), saturate16(29'(entry_re))};
    end
  end

  // |C| < 2^32 and |pi| <= 2^15, so (C * pi) >>> 25 always fits 24 bits
  // and the 24-bit clamp of the gain is left out.
  assign g_valid = gain_c_q;
  assign g_final = use_c_c_q;
  assign g_row   = row_c_q;
  assign g_value = {combine_im_q[48:25], combine_re_q[48:25]};

  always_ff @(posedge clk) begin
    if (pi_valid) begin
      last_pi <= pi_value;
    end
  end

endmodule
