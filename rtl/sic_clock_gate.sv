// ============================================================
// sic_clock_gate.sv
// Latch-free clock gate model
// ============================================================

module sic_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  logic enable_q;

  // Sampled on the falling edge so the enable cannot glitch the high phase.
  // Synthesis maps the whole module onto the kit's integrated clock gate.
  always_ff @(negedge clk) begin
    enable_q <= en | test_en;
  end

  assign gclk = clk & enable_q;

endmodule
