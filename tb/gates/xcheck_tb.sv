// ============================================================
// xcheck_tb.sv
// Four-state check of control outputs after reset
// ============================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD_NS  = 1.0;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_PHASE_NS  = 2.0;

  // Minimum length of either reset, 3 pclk cycles
  localparam real RESET_NS = 30.0;

  localparam int IDLE_CYCLES = 300;
  localparam int TAIL_CYCLES = 200;
  localparam int APB_TIMEOUT = 64;

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_STATUS    = 12'h004;
  localparam logic [11:0] ADDR_LAMBDA    = 12'h008;
  localparam logic [11:0] ADDR_CTX_RESET = 12'h018;
  localparam logic [11:0] ADDR_UNMAPPED  = 12'h7F0;
  localparam logic [31:0] ID_VALUE       = 32'h5349_4301;

  // ------------------------------------------------------------
  // Design in func mode
  // ------------------------------------------------------------

  logic        clk         = 1'b0;
  logic        pclk        = 1'b0;
  logic        rst_n       = 1'b0;
  logic        presetn     = 1'b0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;

  wire         s_reg_tready;
  wire         s_obs_tready;
  wire         m_wgt_tvalid;
  wire         m_wgt_tlast;
  wire [127:0] m_wgt_tdata;
  wire [9:0]   m_wgt_tuser;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [6:0]   scan_out;

  // Every flop, latch and SRAM word of the models starts as X.
  sic_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .s_reg_tvalid (1'b0),
    .s_reg_tready (s_reg_tready),
    .s_reg_tlast  (1'b0),
    .s_reg_tdata  (256'd0),
    .s_reg_tuser  (17'd0),
    .s_obs_tvalid (1'b0),
    .s_obs_tready (s_obs_tready),
    .s_obs_tlast  (1'b0),
    .s_obs_tdata  (64'd0),
    .s_obs_tuser  (17'd0),
    .m_wgt_tvalid (m_wgt_tvalid),
    .m_wgt_tready (1'b1),
    .m_wgt_tlast  (m_wgt_tlast),
    .m_wgt_tdata  (m_wgt_tdata),
    .m_wgt_tuser  (m_wgt_tuser),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (7'd0),
    .scan_out     (scan_out)
  );

  initial begin
    #(CLK_PERIOD_NS / 4.0);
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    #(PCLK_PHASE_NS);
    pclk = 1'b1;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // ------------------------------------------------------------
  // Unknown outputs, sampled at their clock after release
  // ------------------------------------------------------------

  bit    released     = 1'b0;
  bit    found        = 1'b0;
  int    clk_samples  = 0;
  int    pclk_samples = 0;
  string first_port;
  real   first_time;

  task automatic note_unknown(string port, logic [127:0] value);
    if (released && !found && $isunknown(value)) begin
      found      = 1'b1;
      first_port = port;
      first_time = $realtime;
    end
  endtask

  // TUSER is defined only with TVALID, so it is judged only then.
  always @(posedge clk) begin
    clk_samples += released;
    note_unknown("s_reg_tready", s_reg_tready);
    note_unknown("s_obs_tready", s_obs_tready);
    note_unknown("m_wgt_tvalid", m_wgt_tvalid);
    note_unknown("m_wgt_tlast", m_wgt_tlast);
    if (m_wgt_tvalid === 1'b1) begin
      note_unknown("m_wgt_tuser", m_wgt_tuser);
    end
  end

`ifdef XCHECK_RTL
  // The RTL ties every scan_out bit to 0 (specification, "Modes and test"),
  // where a netlist has the chains' last flops, which need no reset. So the
  // RTL's scan_out is judged from time zero, and must read 0 in both clocks'
  // samples: an undriven bit reads z here.
  bit scan_found = 1'b0;
  real scan_time;

  always @(posedge clk or posedge pclk) begin
    if (!scan_found && scan_out !== 7'd0) begin
      scan_found = 1'b1;
      scan_time  = $realtime;
      $display("xcheck: scan_out reads %b at %0.3f ns", scan_out, $realtime);
    end
  end
`endif

  always @(posedge pclk) begin
    pclk_samples += released;
    note_unknown("apb_pready", apb_pready);
    note_unknown("apb_pslverr", apb_pslverr);
    note_unknown("apb_prdata", apb_prdata);
  end

  // ------------------------------------------------------------
  // APB master
  // ------------------------------------------------------------

  bit apb_failed = 1'b0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waited;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited      = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waited < APB_TIMEOUT) begin
      waited++;
      @(posedge pclk);
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    if (waited >= APB_TIMEOUT) begin
      $display("xcheck: APB %s at 0x%03h did not complete in %0d pclk cycles", write ? "write" : "read",
               address, APB_TIMEOUT);
      apb_failed = 1'b1;
    end
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------

  initial begin
    logic [31:0] data;
    logic        error;

    #(RESET_NS);
    rst_n    = 1'b1;
    presetn  = 1'b1;
    released = 1'b1;
    $display("xcheck: both resets released at %0.3f ns after %0.1f ns", $realtime, RESET_NS);

    repeat (IDLE_CYCLES) @(posedge clk);

    apb_transfer(1'b0, ADDR_ID, 32'd0, data, error);
    $display("xcheck: ID reads %08h, PSLVERR %b", data, error);
    if (data !== ID_VALUE || error !== 1'b0) begin
      $display("xcheck: ID should read %08h with PSLVERR 0", ID_VALUE);
      apb_failed = 1'b1;
    end
    apb_transfer(1'b0, ADDR_STATUS, 32'd0, data, error);
    $display("xcheck: STATUS reads %08h, PSLVERR %b", data, error);
    apb_transfer(1'b1, ADDR_LAMBDA, 32'h0000_F000, data, error);
    $display("xcheck: LAMBDA write, PSLVERR %b", error);
    apb_transfer(1'b0, ADDR_LAMBDA, 32'd0, data, error);
    $display("xcheck: LAMBDA reads %08h, PSLVERR %b", data, error);
    apb_transfer(1'b0, ADDR_UNMAPPED, 32'd0, data, error);
    $display("xcheck: unmapped read %08h, PSLVERR %b", data, error);
    apb_transfer(1'b1, ADDR_CTX_RESET, 32'h0000_0100, data, error);
    $display("xcheck: CTX_RESET write, PSLVERR %b", error);

    repeat (TAIL_CYCLES) @(posedge clk);

    $display("xcheck: end at %0.3f ns, %0d clk and %0d pclk samples after release", $realtime, clk_samples,
             pclk_samples);
    if (found) begin
      $display("XCHECK FAIL %s is unknown at %0.3f ns", first_port, first_time);
`ifdef XCHECK_RTL
    end else if (scan_found) begin
      $display("XCHECK FAIL scan_out is not 0 at %0.3f ns", scan_time);
`endif
    end else if (apb_failed) begin
      $display("XCHECK FAIL APB accesses did not complete as specified");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
