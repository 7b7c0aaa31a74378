// ============================================================
// sic_top_skid.sv
// Two-entry regressor skid buffer
// ============================================================

module sic_top_skid (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [16:0]  in_tag,
  input  logic         in_last,

  output logic         head_valid,
  output logic [255:0] head_data,
  output logic [16:0]  head_tag,
  output logic         head_last,
  input  logic         head_pop
);

  logic         head_held_q;
  logic         spare_held_q;
  logic         ready_q;
  logic         push;
  logic         head_next;
  logic         spare_next;
  logic         head_clk;
  logic         spare_clk;
  logic [273:0] head_q;
  logic [273:0] spare_q;

  // ------------------------------------------------------------
  // Local reset
  // ------------------------------------------------------------

  // A local copy of the synchronized core reset splits its tree.
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign push = in_valid & ready_q;

  // ------------------------------------------------------------
  // Occupancy
  // ------------------------------------------------------------

  // The head entry is always the older one, so the issue stage reads its
  // tag straight from flops.
  assign head_next  = push | spare_held_q | (head_held_q & ~head_pop);
  assign spare_next = (spare_held_q & ~head_pop) | (push & head_held_q & ~head_pop);

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      head_held_q  <= 1'b0;
      spare_held_q <= 1'b0;
      ready_q      <= 1'b0;
    end else begin
      head_held_q  <= head_next;
      spare_held_q <= spare_next;
      ready_q      <= ~spare_next;
    end
  end

  // ------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------

  // An entry that is free samples the port in every cycle, so neither
  // clock enable depends on the port's valid.
  sic_clock_gate u_head_gate (
    .clk     (clk),
    .en      (~head_held_q | head_pop),
    .test_en (test_en),
    .gclk    (head_clk)
  );

  sic_clock_gate u_spare_gate (
    .clk     (clk),
    .en      (~spare_held_q),
    .test_en (test_en),
    .gclk    (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= spare_held_q ? spare_q : {in_last, in_tag, in_data};
  end

  always_ff @(posedge spare_clk) begin
    spare_q <= {in_last, in_tag, in_data};
  end

  assign in_ready   = ready_q;
  assign head_valid = head_held_q;
  assign head_data  = head_q[255:0];
  assign head_tag   = head_q[272:256];
  assign head_last  = head_q[273];

endmodule
