// ============================================================
// sic_tb.sv
// Self-checking top-level testbench
// ============================================================

`timescale 1ns/1ps

module sic_tb;

  // ------------------------------------------------------------
  // Sizes and register map
  // ------------------------------------------------------------

  localparam int IN_RECORDS  = 16384;
  localparam int EXP_RECORDS = 32768;
  localparam int SPARE       = 64;
  localparam int RECORDS     = IN_RECORDS + SPARE;
  localparam int CONTEXTS    = 256;
  localparam int BANKS    = 4;

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_STATUS    = 12'h004;
  localparam logic [11:0] ADDR_LAMBDA    = 12'h008;
  localparam logic [11:0] ADDR_P_INIT    = 12'h00C;
  localparam logic [11:0] ADDR_SUBBAND0  = 12'h010;
  localparam logic [11:0] ADDR_SUBBAND1  = 12'h014;
  localparam logic [11:0] ADDR_CTX_RESET = 12'h018;
  localparam logic [11:0] ADDR_READOUT   = 12'h01C;
  localparam logic [11:0] ADDR_RT_CLEAR  = 12'h020;
  localparam logic [11:0] ADDR_ERR_COUNT = 12'h024;
  localparam logic [11:0] ADDR_RT_BANK   = 12'h030;
  localparam logic [11:0] ADDR_READ_DATA = 12'h080;

  localparam logic [31:0] ID_VALUE      = 32'h5349_4301;
  localparam logic [31:0] LAMBDA_RESET  = 32'h0000_FD71;
  localparam logic [31:0] P_INIT_RESET  = 32'h0000_0100;
  localparam logic [31:0] SUBBAND_RESET = 32'h0000_01FF;

  // APB transfer limit in pclk cycles
  localparam int APB_TIMEOUT = 64;

  // Minimum reset length of either reset (ns)
  localparam real RESET_NS = 30.0;

  // ------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------

  real clk_period_ns  = 1.0;
  real pclk_period_ns = 10.0;
  real pclk_phase_ns  = 3.7;

  logic clk  = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // The odd phase keeps pclk edges off clk edges.
  initial begin
    #(pclk_phase_ns);
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  longint cycle = 0;

  always @(posedge clk) cycle++;

  // ------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------

  logic         rst_n;
  logic         presetn;

  logic         s_reg_tvalid;
  logic         s_reg_tready;
  logic         s_reg_tlast;
  logic [255:0] s_reg_tdata;
  logic [16:0]  s_reg_tuser;

  logic         s_obs_tvalid;
  logic         s_obs_tready;
  logic         s_obs_tlast;
  logic [63:0]  s_obs_tdata;
  logic [16:0]  s_obs_tuser;

  logic         m_wgt_tvalid;
  logic         m_wgt_tready;
  logic         m_wgt_tlast;
  logic [127:0] m_wgt_tdata;
  logic [9:0]   m_wgt_tuser;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en;
  logic         test_mode;
  logic [6:0]   scan_in;
  logic [6:0]   scan_out;

  sic_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .s_reg_tvalid (s_reg_tvalid),
    .s_reg_tready (s_reg_tready),
    .s_reg_tlast  (s_reg_tlast),
    .s_reg_tdata  (s_reg_tdata),
    .s_reg_tuser  (s_reg_tuser),
    .s_obs_tvalid (s_obs_tvalid),
    .s_obs_tready (s_obs_tready),
    .s_obs_tlast  (s_obs_tlast),
    .s_obs_tdata  (s_obs_tdata),
    .s_obs_tuser  (s_obs_tuser),
    .m_wgt_tvalid (m_wgt_tvalid),
    .m_wgt_tready (m_wgt_tready),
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
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ------------------------------------------------------------
  // Failure reporting
  // ------------------------------------------------------------

  localparam int ERROR_LINES = 20;

  int    errors = 0;
  int    error_lines = 0;
  string test_name = "workload";

  // A test that ends on a figure clears this, so that the run goes on past
  // ERROR_LINES errors and counts the rest without a line each.
  logic  stop_on_errors = 1'b1;

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    error_lines++;
    if (error_lines <= ERROR_LINES)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (error_lines == ERROR_LINES) begin
      if (stop_on_errors) begin
        $display("BENCH FAIL too many errors in test %s", test_name);
        $finish;
      end
      $display("BENCH FAIL further errors in test %s counted without a line", test_name);
    end
  endfunction

  // Watchdog in clk cycles, set by each test
  longint watchdog_cycles = 200000;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog at cycle %0d in test %s", cycle, test_name);
      $finish;
    end
  end

  // ------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------

  // Own generators, one per stream, so runs repeat for a seed.
  int unsigned seed       = 1;
  int unsigned test_rng   = 32'h1357_9BDF;
  int unsigned reg_rng    = 32'h2468_ACE0;
  int unsigned obs_rng    = 32'h0F1E_2D3C;
  int unsigned sink_rng   = 32'h4B5A_6978;

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return next_random(test_rng) % limit;
  endfunction

  function automatic int unsigned mix_seed(int unsigned base, int unsigned value);
    int unsigned state;
    state = base ^ (value * 32'h9E37_79B9);
    if (state == 0)
      state = base;
    void'(next_random(state));
    void'(next_random(state));
    return state;
  endfunction

  // ------------------------------------------------------------
  // Case records
  // ------------------------------------------------------------

  `include "sic_tb_cases.svh"

  // ------------------------------------------------------------
  // Regressor and observation sources
  // ------------------------------------------------------------

  // Each source presents the records queued for it, in order.
  int     reg_queue [$];
  int     obs_queue [$];
  int     reg_index = -1;
  int     obs_index = -1;
  int     reg_gap_pct = 0;
  int     obs_gap_pct = 0;
  logic   reg_fire = 1'b0;
  logic   obs_fire = 1'b0;
  longint reg_taken = 0;
  longint obs_taken = 0;
  longint reg_taken_cycle [RECORDS];
  longint obs_taken_cycle [RECORDS];

  always @(posedge clk) begin
    if (s_reg_tvalid && s_reg_tready) begin
      reg_fire = 1'b1;
      reg_taken++;
      reg_taken_cycle[reg_index] = cycle;
    end
    if (s_obs_tvalid && s_obs_tready) begin
      obs_fire = 1'b1;
      obs_taken++;
      obs_taken_cycle[obs_index] = cycle;
    end
  end

  always @(negedge clk) begin
    if (reg_fire) begin
      reg_fire     = 1'b0;
      s_reg_tvalid = 1'b0;
      reg_index    = -1;
    end
    if (!s_reg_tvalid && reg_queue.size() > 0 && next_random(reg_rng) % 100 >= reg_gap_pct) begin
      reg_index    = reg_queue.pop_front();
      s_reg_tvalid = 1'b1;
      s_reg_tdata  = in_rec[reg_index][255:0];
      s_reg_tuser  = in_rec[reg_index][272:256];
      s_reg_tlast  = in_rec[reg_index][273];
    end

    if (obs_fire) begin
      obs_fire     = 1'b0;
      s_obs_tvalid = 1'b0;
      obs_index    = -1;
    end
    if (!s_obs_tvalid && obs_queue.size() > 0 && next_random(obs_rng) % 100 >= obs_gap_pct) begin
      obs_index    = obs_queue.pop_front();
      s_obs_tvalid = 1'b1;
      s_obs_tdata  = in_rec[obs_index][63:0];
      s_obs_tuser  = in_rec[obs_index][272:256];
      s_obs_tlast  = in_rec[obs_index][273];
    end
  end

  function automatic bit sources_idle();
    return reg_queue.size() == 0 && obs_queue.size() == 0 && !s_reg_tvalid && !s_obs_tvalid;
  endfunction

  // ------------------------------------------------------------
  // Weight sink and checker
  // ------------------------------------------------------------

  int     sink_ready_pct = 100;
  logic   sink_hold = 1'b0;

  always @(negedge clk)
    m_wgt_tready = !sink_hold && next_random(sink_rng) % 100 < sink_ready_pct;

  // Beats are compared in order with the BEAT records; beat_limit stops the check.
  int           beat_position = 0;
  int           beat_limit = 0;
  longint       last_beat_cycle = -1;
  longint       packets_seen = 0;

  // Observed weights and update times
  logic [511:0] seen_w [CONTEXTS];
  int           seen_count [CONTEXTS];
  longint       packet_first_beat [EXP_RECORDS / 4];
  longint       bank_first [BANKS];
  longint       bank_last [BANKS];
  int           bank_updates [BANKS];
  logic [511:0] packet_data;

  function automatic void clear_update_stats();
    for (int b = 0; b < BANKS; b++) begin
      bank_first[b]   = -1;
      bank_last[b]    = -1;
      bank_updates[b] = 0;
    end
  endfunction

  function automatic void check_beat();
    logic [138:0] seen;
    logic [138:0] expected;
    int           context_id;
    int           bank;

    seen            = {m_wgt_tlast, m_wgt_tuser, m_wgt_tdata};
    context_id      = int'(m_wgt_tuser[9:2]);
    last_beat_cycle = cycle;

    if (beat_position >= beat_limit) begin
      fail($sformatf("unexpected weight beat ctx %0d beat %0d last %0d (after %0d beats)", context_id,
                     m_wgt_tuser[1:0], m_wgt_tlast, beat_position));
      return;
    end

    expected = exp_rec[beat_record[beat_position]][138:0];
    if (seen != expected) begin
      fail($sformatf("beat %0d: ctx %0d beat %0d last %0d data %h\n  expected ctx %0d beat %0d last %0d data %h",
                     beat_position, context_id, m_wgt_tuser[1:0], m_wgt_tlast, m_wgt_tdata,
                     expected[137:130], expected[129:128], expected[138], expected[127:0]));
    end

    packet_data[128 * m_wgt_tuser[1:0] +: 128] = m_wgt_tdata;
    if (m_wgt_tuser[1:0] == 2'd0) begin
      packet_first_beat[beat_position / 4] = cycle;
      bank = int'(m_wgt_tuser[3:2]);
      if (bank_first[bank] < 0)
        bank_first[bank] = cycle;
      bank_last[bank] = cycle;
      bank_updates[bank]++;
    end
    if (m_wgt_tuser[1:0] == 2'd3) begin
      seen_w[context_id] = packet_data;
      seen_count[context_id]++;
      packets_seen++;
    end
    beat_position++;
  endfunction

  // A held beat keeps its payload until it is taken, except across a core reset.
  logic         held_valid = 1'b0;
  logic [127:0] held_data;
  logic [9:0]   held_user;
  logic         held_last;
  logic         reset_since_held = 1'b0;

  always @(negedge rst_n) reset_since_held = 1'b1;

  always @(posedge clk) begin
    if (held_valid && !reset_since_held) begin
      if (!m_wgt_tvalid || m_wgt_tdata != held_data || m_wgt_tuser != held_user || m_wgt_tlast != held_last)
        fail("weight beat changed or withdrawn before it was taken");
    end
    if (m_wgt_tvalid && m_wgt_tready)
      check_beat();
    held_valid       = m_wgt_tvalid && !m_wgt_tready;
    held_data        = m_wgt_tdata;
    held_user        = m_wgt_tuser;
    held_last        = m_wgt_tlast;
    reset_since_held = !rst_n;
  end

  // ------------------------------------------------------------
  // Handshakes under reset
  // ------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      handshake_in_reset: assert (!s_reg_tready && !s_obs_tready && !m_wgt_tvalid)
        else $error("stream handshake open while rst_n is low");
    end
  end

  always @(negedge rst_n) begin
    #0.001;
    reset_gates_output: assert (rst_n || (!s_reg_tready && !s_obs_tready && !m_wgt_tvalid))
      else $error("stream handshake outputs not low just after rst_n fell");
  end

  // ------------------------------------------------------------
  // APB master
  // ------------------------------------------------------------

  // A master in reset drops its request at once.
  always @(negedge presetn) begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  end

  int apb_cycles;

  function automatic string operation_name(input logic write);
    return write ? "write" : "read";
  endfunction

  // Starts at a falling pclk edge and returns after the completing rising edge.
  task automatic apb_transfer_here(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                                   output logic [31:0] rdata, output logic slverr, output logic aborted);
    int waited;

    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? wdata : next_random(test_rng);
    rdata       = '0;
    slverr      = 1'b0;
    aborted     = 1'b0;
    apb_cycles  = 1;

    @(negedge pclk);
    if (!presetn) begin
      aborted = 1'b1;
      return;
    end
    apb_penable = 1'b1;

    waited = 0;
    forever begin
      @(posedge pclk or negedge presetn);
      if (!presetn) begin
        aborted = 1'b1;
        return;
      end
      apb_cycles++;
      if (apb_pready)
        break;
      waited++;
      if (waited > APB_TIMEOUT) begin
        fail($sformatf("APB %s at 0x%03h never completed", operation_name(write), address));
        break;
      end
    end

    rdata  = apb_prdata;
    slverr = apb_pslverr;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic slverr);
    logic aborted;

    @(negedge pclk);
    apb_transfer_here(write, address, wdata, rdata, slverr, aborted);
    if (aborted)
      fail($sformatf("APB access at 0x%03h cut by an unexpected presetn", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        slverr;

    apb_transfer(1'b1, address, wdata, rdata, slverr);
    if (slverr)
      fail($sformatf("APB write 0x%08h to 0x%03h got PSLVERR", wdata, address));
  endtask

  task automatic apb_write_rejected(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        slverr;

    apb_transfer(1'b1, address, wdata, rdata, slverr);
    if (!slverr)
      fail($sformatf("APB write 0x%08h to 0x%03h was not rejected", wdata, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    logic slverr;

    apb_transfer(1'b0, address, '0, rdata, slverr);
    if (slverr)
      fail($sformatf("APB read of 0x%03h got PSLVERR", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] rdata;

    apb_read(address, rdata);
    if ((rdata & mask) != (value & mask))
      fail($sformatf("%s: read 0x%08h at 0x%03h, expected 0x%08h (mask 0x%08h)", what, rdata, address,
                     value, mask));
  endtask

  `include "sic_tb_script.svh"
  `include "sic_tb_tests.svh"

  // ------------------------------------------------------------
  // Test selection
  // ------------------------------------------------------------

  initial begin
    rst_n        = 1'b0;
    presetn      = 1'b0;
    s_reg_tvalid = 1'b0;
    s_reg_tlast  = 1'b0;
    s_reg_tdata  = '0;
    s_reg_tuser  = '0;
    s_obs_tvalid = 1'b0;
    s_obs_tlast  = 1'b0;
    s_obs_tdata  = '0;
    s_obs_tuser  = '0;
    m_wgt_tready = 1'b0;
    apb_psel     = 1'b0;
    apb_penable  = 1'b0;
    apb_pwrite   = 1'b0;
    apb_paddr    = '0;
    apb_pwdata   = '0;
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    scan_in      = '0;
    clear_update_stats();
    for (int c = 0; c < CONTEXTS; c++) begin
      seen_w[c]     = '0;
      seen_count[c] = 0;
    end

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_directory));
    test_rng = mix_seed(test_rng, seed);
    reg_rng  = mix_seed(reg_rng, seed);
    obs_rng  = mix_seed(obs_rng, seed);
    sink_rng = mix_seed(sink_rng, seed);
    $display("test %s seed %0d clk %0.3f ns", test_name, seed, clk_period_ns);

    case (test_name)
      "workload":      test_workload();
      "backpressure":  test_backpressure();
      "isolated":      test_isolated();
      "readout":       test_readout();
      "ctx_reset":     test_ctx_reset();
      "lambda_change": test_lambda_change();
      "oos_mismatch":  test_oos_mismatch();
      "ascending":     test_ascending();
      "x0_rank1":      test_x0_rank1();
      "core_reset":    test_core_reset();
      "apb_reset":     test_apb_reset();
      "leakage_step":  test_leakage_step();
      "interleaved":   check_interleaved(1'b1);
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
