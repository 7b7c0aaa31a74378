// ============================================================
// sic_top_reset.sv
// Reset synchronizers for the core and APB domains
// ============================================================

module sic_top_reset (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  output logic core_rst_n,
  output logic apb_rst_n,
  output logic apb_core_run,
  output logic crossing_rst_n
);

  logic crossing_run_q;

  // ------------------------------------------------------------
  // Release in the own clock
  // ------------------------------------------------------------

  sic_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  sic_sync u_apb_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (apb_rst_n)
  );

  // ------------------------------------------------------------
  // Core reset seen in pclk
  // ------------------------------------------------------------

  sic_sync u_core_in_pclk_sync (
    .clk (pclk),
    .d   (rst_n),
    .q   (apb_core_run)
  );

  // ------------------------------------------------------------
  // Crossing reset seen in clk
  // ------------------------------------------------------------

  // The core half of the APB crossing is cleared only after the pclk half
  // has been cleared, by either reset, so that it never acknowledges a
  // request that the pclk half has already dropped.
  always_ff @(posedge pclk) begin
    crossing_run_q <= apb_rst_n & apb_core_run;
  end

  sic_sync u_crossing_in_clk_sync (
    .clk (clk),
    .d   (crossing_run_q),
    .q   (crossing_rst_n)
  );

endmodule
