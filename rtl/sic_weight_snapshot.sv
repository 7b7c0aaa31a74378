// ============================================================
// sic_weight_snapshot.sv
// Readout snapshot buffer for P and w
// ============================================================

module sic_weight_snapshot (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic         weight_capture,
  input  logic [1:0]   weight_quarter,
  input  logic         weight_fresh,
  input  logic [127:0] weights,

  input  logic         beat_valid,
  input  logic [1:0]   beat,
  input  logic [255:0] beat_data,

  input  logic [4:0]   address,
  output logic [31:0]  data,
  output logic         done
);

  // ------------------------------------------------------------
  // Halves of 4 words
  // ------------------------------------------------------------

  // A P beat fills two halves at once, a w quarter one half. Even halves load
  // from one bus and odd halves from the other, so no half needs a select.
  logic [127:0] half [8];
  logic [7:0]   half_clk;
  logic [7:0]   half_load;
  logic [127:0] even_data;
  logic [127:0] odd_data;

  assign even_data = weight_capture ? weights : beat_data[127:0];
  assign odd_data  = weight_capture ? weights : beat_data[255:128];

  for (genvar h = 0; h < 8; h++) begin : g_half
    logic [127:0] words_q;

    if (h < 4) begin : g_weight
      assign half_load[h] = (beat_valid && (beat == 2'(h / 2)))
                         || (weight_capture && (weight_quarter == 2'(h)));
    end else begin : g_matrix
      assign half_load[h] = beat_valid && (beat == 2'(h / 2));
    end

    sic_clock_gate u_half_gate (
      .clk     (clk),
      .en      (half_load[h]),
      .test_en (test_en),
      .gclk    (half_clk[h])
    );

    always_ff @(posedge half_clk[h]) begin
      words_q <= (h % 2 == 0) ? even_data : odd_data;
    end

    assign half[h] = words_q;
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
      if (weight_capture && (weight_quarter == 2'd0)) begin
        weight_kind_q <= 1'b1;
        weight_zero_q <= weight_fresh;
      end else if (beat_valid) begin
        weight_kind_q <= 1'b0;
      end
      done <= (weight_capture && (weight_quarter == 2'd3)) || (beat_valid && (beat == 2'd3));
    end
  end

  // ------------------------------------------------------------
  // Word read
  // ------------------------------------------------------------

  logic [31:0] word;

  assign word = half[address[4:2]][address[1:0]*32 +: 32];
  assign data = (weight_kind_q && (weight_zero_q || address[4])) ? 32'd0 : word;

endmodule
