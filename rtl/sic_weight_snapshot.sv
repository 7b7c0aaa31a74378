// ============================================================
// sic_weight_snapshot.sv
// Readout snapshot buffer for P and w
// ============================================================

module sic_weight_snapshot (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic         weight_capture,
  input  logic         weight_fresh,
  input  logic [511:0] weights,

  input  logic         beat_valid,
  input  logic [1:0]   beat,
  input  logic [255:0] beat_data,

  input  logic [4:0]   address,
  output logic [31:0]  data,
  output logic         done
);

  // ------------------------------------------------------------
  // Quarters of 8 words
  // ------------------------------------------------------------

  logic [255:0] quarter [4];
  logic [3:0]   quarter_clk;
  logic [3:0]   quarter_load;

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    logic [255:0] words_q;

    assign quarter_load[q] = (beat_valid && (beat == 2'(q))) || (weight_capture && (q < 2));

    sic_clock_gate u_quarter_gate (
      .clk     (clk),
      .en      (quarter_load[q]),
      .test_en (test_en),
      .gclk    (quarter_clk[q])
    );

    if (q < 2) begin : g_weight
      always_ff @(posedge quarter_clk[q]) begin
        words_q <= weight_capture ? weights[q*256 +: 256] : beat_data;
      end
    end else begin : g_matrix
      always_ff @(posedge quarter_clk[q]) begin
        words_q <= beat_data;
      end
    end

    assign quarter[q] = words_q;
  end

  // ------------------------------------------------------------
  // Snapshot kind
  // ------------------------------------------------------------

  // A w snapshot fills words 0-15 only. Words 16-31, and all words of a fresh
  // context, read as zero through these flags instead of being cleared.
  logic weight_kind_q;
  logic weight_zero_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_kind_q <= 1'b1;
      weight_zero_q <= 1'b1;
      done          <= 1'b0;
    end else begin
      if (weight_capture) begin
        weight_kind_q <= 1'b1;
        weight_zero_q <= weight_fresh;
      end else if (beat_valid) begin
        weight_kind_q <= 1'b0;
      end
      done <= weight_capture || (beat_valid && (beat == 2'd3));
    end
  end

  // ------------------------------------------------------------
  // Word read
  // ------------------------------------------------------------

  logic [31:0] word;

  assign word = quarter[address[4:3]][address[2:0]*32 +: 32];
  assign data = (weight_kind_q && (weight_zero_q || address[4])) ? 32'd0 : word;

endmodule
