// ============================================================
// sic_sram_2p_64x64.sv
// Gated two-port 64x64 register file wrapper
// ============================================================

module sic_sram_2p_64x64 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic write_clk;
  logic read_clk;

  // ------------------------------------------------------------
  // Port clock gates
  // ------------------------------------------------------------

  sic_clock_gate u_write_gate (
    .clk     (clk),
    .en      (write_enable),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  sic_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_enable),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  // ------------------------------------------------------------
  // Macro, whole-word writes
  // ------------------------------------------------------------

  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
