// ============================================================
// sic_sram_256x128.sv
// Gated single-port 256x128 SRAM wrapper
// ============================================================

module sic_sram_256x128 (
  input  logic         clk,
  input  logic         test_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic memory_clk;

  sic_clock_gate u_gate (
    .clk     (clk),
    .en      (enable),
    .test_en (test_en),
    .gclk    (memory_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (memory_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
