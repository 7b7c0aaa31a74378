// ============================================================
// sic_bank_recip.sv
// Pipelined table and Newton reciprocal
// ============================================================

module sic_bank_recip (
  input  logic        clk,
  input  logic [31:0] value,
  output logic [4:0]  shift,
  output logic [23:0] estimate,
  output logic [31:0] reciprocal
);

  // ------------------------------------------------------------
  // Seed table
  // ------------------------------------------------------------

  function automatic logic [255:0][15:0] build_table();
    logic [255:0][15:0] seeds;
    for (int i = 0; i < 256; i++) begin
      seeds[i] = 16'(((1 << 26) + (513 + 2 * i)) / (2 * (513 + 2 * i)));
    end
    return seeds;
  endfunction

  localparam logic [255:0][15:0] SEED = build_table();

  // ------------------------------------------------------------
  // Stage 1: normalize
  // ------------------------------------------------------------

  logic [31:0] level16;
  logic [31:0] level8;
  logic [31:0] level4;
  logic [31:0] level2;
  logic [31:0] level1;
  logic [4:0]  zeros;

  always_comb begin
    zeros[4] = (value[31:16] == 16'd0);
    level16  = zeros[4] ? {value[15:0], 16'd0} : value;
    zeros[3] = (level16[31:24] == 8'd0);
    level8   = zeros[3] ? {level16[23:0], 8'd0} : level16;
    zeros[2] = (level8[31:28] == 4'd0);
    level4   = zeros[2] ? {level8[27:0], 4'd0} : level8;
    zeros[1] = (level4[31:30] == 2'd0);
    level2   = zeros[1] ? {level4[29:0], 2'd0} : level4;
    zeros[0] = !level2[31];
    level1   = zeros[0] ? {level2[30:0], 1'b0} : level2;
  end

  logic [31:0] normal_q;
  logic [4:0]  shift1_q;

  always_ff @(posedge clk) begin
    normal_q <= level1;
    shift1_q <= zeros;
  end

  assign shift = shift1_q;

  // ------------------------------------------------------------
  // Stage 2: seed lookup
  // ------------------------------------------------------------

  logic [15:0] seed_q;
  logic [16:0] mantissa_q;
  logic [4:0]  shift2_q;

  always_ff @(posedge clk) begin
    seed_q     <= SEED[normal_q[30:23]];
    mantissa_q <= normal_q[31:15];
    shift2_q   <= shift1_q;
  end

  // ------------------------------------------------------------
  // Stage 3: error product
  // ------------------------------------------------------------

  logic [32:0] error_product;
  logic [16:0] error_q;
  logic [15:0] seed3_q;
  logic [4:0]  shift3_q;

  assign error_product = mantissa_q * seed_q;

  always_ff @(posedge clk) begin
    error_q  <= error_product[32:16];
    seed3_q  <= seed_q;
    shift3_q <= shift2_q;
  end

  // ------------------------------------------------------------
  // Stage 4: Newton step
  // ------------------------------------------------------------

  // Written as Y0 * 2^17 - Y0 * t so that the subtraction folds into
  // the multiplier's adder tree instead of preceding it.
  logic [33:0] newton_product;
  logic [23:0] estimate_q;
  logic [4:0]  shift4_q;

  assign newton_product = {1'b0, seed3_q, 17'd0} - (34'(seed3_q) * 34'(error_q));

  always_ff @(posedge clk) begin
    estimate_q <= newton_product[31:8];
    shift4_q   <= shift3_q;
  end

  assign estimate = estimate_q;

  // ------------------------------------------------------------
  // Stage 5: denormalize and clamp
  // ------------------------------------------------------------

  logic [54:0] scaled;

  assign scaled = {31'd0, estimate_q} << shift4_q;

  always_comb begin
    if (scaled[54:40] != 15'd0) begin
      reciprocal = 32'hFFFF_FFFF;
    end else begin
      reciprocal = scaled[39:8];
    end
  end

endmodule
