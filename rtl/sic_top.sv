// ============================================================
// sic_top.sv
// Self-interference estimator top level
// ============================================================

module sic_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         s_reg_tvalid,
  output logic         s_reg_tready,
  input  logic         s_reg_tlast,
  input  logic [255:0] s_reg_tdata,
  input  logic [16:0]  s_reg_tuser,

  input  logic         s_obs_tvalid,
  output logic         s_obs_tready,
  input  logic         s_obs_tlast,
  input  logic [63:0]  s_obs_tdata,
  input  logic [16:0]  s_obs_tuser,

  output logic         m_wgt_tvalid,
  input  logic         m_wgt_tready,
  output logic         m_wgt_tlast,
  output logic [127:0] m_wgt_tdata,
  output logic [9:0]   m_wgt_tuser,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [6:0]   scan_in,
  output logic [6:0]   scan_out
);

  // ------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------

  logic core_rst_n;
  logic apb_rst_n;
  logic apb_core_run;
  logic crossing_rst_n;
  logic test_en;

  sic_top_reset u_reset (
    .clk            (clk),
    .pclk           (pclk),
    .rst_n          (rst_n),
    .presetn        (presetn),
    .core_rst_n     (core_rst_n),
    .apb_rst_n      (apb_rst_n),
    .apb_core_run   (apb_core_run),
    .crossing_rst_n (crossing_rst_n)
  );

  assign test_en = test_mode | scan_en;

  // ------------------------------------------------------------
  // APB slave and register file
  // ------------------------------------------------------------

  logic        request_toggle;
  logic [11:0] request_addr;
  logic [24:0] request_wdata;
  logic        request_write;
  logic        ack_toggle;
  logic [31:0] response_data;
  logic        response_error;

  logic [15:0] lambda_shadow;
  logic [15:0] pinit;
  logic [8:0]  first0_shadow;
  logic [8:0]  last0_shadow;
  logic [8:0]  first1_shadow;
  logic [8:0]  last1_shadow;
  logic        ctx_reset_valid;
  logic        ctx_reset_all;
  logic [7:0]  ctx_reset_ctx;
  logic        readout_pending;
  logic        readout_kind;
  logic [7:0]  readout_ctx;
  logic        readout_issued;
  logic        mismatch;
  logic        rt_clear;
  logic [31:0] rt_bank0;
  logic [31:0] rt_bank1;
  logic [31:0] rt_bank2;
  logic [31:0] rt_bank3;
  logic        rd_done;
  logic [4:0]  rd_addr;
  logic [31:0] rd_data;

  sic_top_apb u_apb (
    .pclk           (pclk),
    .apb_rst_n      (apb_rst_n),
    .apb_core_run   (apb_core_run),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request_toggle (request_toggle),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_write  (request_write),
    .ack_toggle     (ack_toggle),
    .response_data  (response_data),
    .response_error (response_error)
  );

  sic_top_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .crossing_rst_n  (crossing_rst_n),
    .request_toggle  (request_toggle),
    .request_addr    (request_addr),
    .request_wdata   (request_wdata),
    .request_write   (request_write),
    .ack_toggle      (ack_toggle),
    .response_data   (response_data),
    .response_error  (response_error),
    .lambda_shadow   (lambda_shadow),
    .pinit           (pinit),
    .first0_shadow   (first0_shadow),
    .last0_shadow    (last0_shadow),
    .first1_shadow   (first1_shadow),
    .last1_shadow    (last1_shadow),
    .ctx_reset_valid (ctx_reset_valid),
    .ctx_reset_all   (ctx_reset_all),
    .ctx_reset_ctx   (ctx_reset_ctx),
    .readout_pending (readout_pending),
    .readout_kind    (readout_kind),
    .readout_ctx     (readout_ctx),
    .readout_issued  (readout_issued),
    .mismatch        (mismatch),
    .rt_clear        (rt_clear),
    .rt_bank0        (rt_bank0),
    .rt_bank1        (rt_bank1),
    .rt_bank2        (rt_bank2),
    .rt_bank3        (rt_bank3),
    .rd_done         (rd_done),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data)
  );

  // ------------------------------------------------------------
  // Regressor skid buffer
  // ------------------------------------------------------------

  logic         skid_ready;
  logic         head_valid;
  logic [255:0] head_data;
  logic [16:0]  head_tag;
  logic         head_last;
  logic         head_pop;

  sic_top_skid u_skid (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_en    (test_en),
    .in_valid   (s_reg_tvalid),
    .in_ready   (skid_ready),
    .in_data    (s_reg_tdata),
    .in_tag     (s_reg_tuser),
    .in_last    (s_reg_tlast),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_tag   (head_tag),
    .head_last  (head_last),
    .head_pop   (head_pop)
  );

  // The raw reset takes the ready down in the cycle the reset falls.
  assign s_reg_tready = skid_ready & rst_n;

  // ------------------------------------------------------------
  // Issue stage
  // ------------------------------------------------------------

  logic         obs_head_valid;
  logic [16:0]  obs_head_tag;
  logic         obs_head_last;
  logic         beat_taken;
  logic         gain_seen;
  logic [1:0]   gain_bank;

  logic         iss_west_valid;
  logic         iss_east_valid;
  logic [1:0]   iss_op;
  logic [1:0]   iss_bank;
  logic [5:0]   iss_bctx;
  logic         iss_fresh;
  logic [15:0]  iss_lambda;
  logic [15:0]  iss_pinit;
  logic [3:0]   iss_symbol;
  logic [2:0]   iss_pair;
  logic [255:0] iss_x;
  logic         wiss_valid;
  logic [1:0]   wiss_op;
  logic [7:0]   wiss_ctx;

  sic_top_issue u_issue (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_tag        (head_tag),
    .head_last       (head_last),
    .head_pop        (head_pop),
    .obs_head_valid  (obs_head_valid),
    .obs_head_tag    (obs_head_tag),
    .obs_head_last   (obs_head_last),
    .beat_taken      (beat_taken),
    .lambda_shadow   (lambda_shadow),
    .pinit           (pinit),
    .first0_shadow   (first0_shadow),
    .last0_shadow    (last0_shadow),
    .first1_shadow   (first1_shadow),
    .last1_shadow    (last1_shadow),
    .ctx_reset_valid (ctx_reset_valid),
    .ctx_reset_all   (ctx_reset_all),
    .ctx_reset_ctx   (ctx_reset_ctx),
    .readout_pending (readout_pending),
    .readout_kind    (readout_kind),
    .readout_ctx     (readout_ctx),
    .readout_issued  (readout_issued),
    .mismatch        (mismatch),
    .iss_west_valid  (iss_west_valid),
    .iss_east_valid  (iss_east_valid),
    .iss_op          (iss_op),
    .iss_bank        (iss_bank),
    .iss_bctx        (iss_bctx),
    .iss_fresh       (iss_fresh),
    .iss_lambda      (iss_lambda),
    .iss_pinit       (iss_pinit),
    .iss_symbol      (iss_symbol),
    .iss_pair        (iss_pair),
    .iss_x           (iss_x),
    .wiss_valid      (wiss_valid),
    .wiss_op         (wiss_op),
    .wiss_ctx        (wiss_ctx)
  );

  // ------------------------------------------------------------
  // Round-trip monitor
  // ------------------------------------------------------------

  sic_top_monitor u_monitor (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .issue_update ((iss_west_valid | iss_east_valid) & (iss_op == 2'd0)),
    .issue_bank   (iss_bank),
    .gain_seen    (gain_seen),
    .gain_bank    (gain_bank),
    .clear        (rt_clear),
    .rt_bank0     (rt_bank0),
    .rt_bank1     (rt_bank1),
    .rt_bank2     (rt_bank2),
    .rt_bank3     (rt_bank3)
  );

  // ------------------------------------------------------------
  // West banks
  // ------------------------------------------------------------

  logic         west_valid;
  logic [1:0]   west_op;
  logic [1:0]   west_bank;
  logic [5:0]   west_bctx;
  logic         west_fresh;
  logic [15:0]  west_lambda;
  logic [15:0]  west_pinit;
  logic [3:0]   west_symbol;
  logic [2:0]   west_pair;
  logic [255:0] west_x;

  logic         west_far_valid;
  logic [1:0]   west_far_op;
  logic [7:0]   west_far_ctx;
  logic         west_far_fresh;
  logic [1:0]   west_far_beat;
  logic [287:0] west_far_data;

  logic         retw_valid;
  logic [1:0]   retw_op;
  logic [7:0]   retw_ctx;
  logic         retw_fresh;
  logic [1:0]   retw_beat;
  logic [287:0] retw_data;

  sic_bank u_bank1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3]),
    .scan_out       (scan_out[3]),
    .bank_id        (2'd1),
    .far            (1'b0),
    .iss_in_valid   (iss_west_valid),
    .iss_in_op      (iss_op),
    .iss_in_bank    (iss_bank),
    .iss_in_bctx    (iss_bctx),
    .iss_in_fresh   (iss_fresh),
    .iss_in_lambda  (iss_lambda),
    .iss_in_pinit   (iss_pinit),
    .iss_in_symbol  (iss_symbol),
    .iss_in_pair    (iss_pair),
    .iss_in_x       (iss_x),
    .iss_out_valid  (west_valid),
    .iss_out_op     (west_op),
    .iss_out_bank   (west_bank),
    .iss_out_bctx   (west_bctx),
    .iss_out_fresh  (west_fresh),
    .iss_out_lambda (west_lambda),
    .iss_out_pinit  (west_pinit),
    .iss_out_symbol (west_symbol),
    .iss_out_pair   (west_pair),
    .iss_out_x      (west_x),
    .ret_in_valid   (west_far_valid),
    .ret_in_op      (west_far_op),
    .ret_in_ctx     (west_far_ctx),
    .ret_in_fresh   (west_far_fresh),
    .ret_in_beat    (west_far_beat),
    .ret_in_data    (west_far_data),
    .ret_out_valid  (retw_valid),
    .ret_out_op     (retw_op),
    .ret_out_ctx    (retw_ctx),
    .ret_out_fresh  (retw_fresh),
    .ret_out_beat   (retw_beat),
    .ret_out_data   (retw_data)
  );

  sic_bank u_bank0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[2]),
    .scan_out       (scan_out[2]),
    .bank_id        (2'd0),
    .far            (1'b1),
    .iss_in_valid   (west_valid),
    .iss_in_op      (west_op),
    .iss_in_bank    (west_bank),
    .iss_in_bctx    (west_bctx),
    .iss_in_fresh   (west_fresh),
    .iss_in_lambda  (west_lambda),
    .iss_in_pinit   (west_pinit),
    .iss_in_symbol  (west_symbol),
    .iss_in_pair    (west_pair),
    .iss_in_x       (west_x),
    .iss_out_valid  (),
    .iss_out_op     (),
    .iss_out_bank   (),
    .iss_out_bctx   (),
    .iss_out_fresh  (),
    .iss_out_lambda (),
    .iss_out_pinit  (),
    .iss_out_symbol (),
    .iss_out_pair   (),
    .iss_out_x      (),
    .ret_in_valid   (1'b0),
    .ret_in_op      (2'd0),
    .ret_in_ctx     (8'd0),
    .ret_in_fresh   (1'b0),
    .ret_in_beat    (2'd0),
    .ret_in_data    (288'd0),
    .ret_out_valid  (west_far_valid),
    .ret_out_op     (west_far_op),
    .ret_out_ctx    (west_far_ctx),
    .ret_out_fresh  (west_far_fresh),
    .ret_out_beat   (west_far_beat),
    .ret_out_data   (west_far_data)
  );

  // ------------------------------------------------------------
  // East banks
  // ------------------------------------------------------------

  logic         east_valid;
  logic [1:0]   east_op;
  logic [1:0]   east_bank;
  logic [5:0]   east_bctx;
  logic         east_fresh;
  logic [15:0]  east_lambda;
  logic [15:0]  east_pinit;
  logic [3:0]   east_symbol;
  logic [2:0]   east_pair;
  logic [255:0] east_x;

  logic         east_far_valid;
  logic [1:0]   east_far_op;
  logic [7:0]   east_far_ctx;
  logic         east_far_fresh;
  logic [1:0]   east_far_beat;
  logic [287:0] east_far_data;

  logic         rete_valid;
  logic [1:0]   rete_op;
  logic [7:0]   rete_ctx;
  logic         rete_fresh;
  logic [1:0]   rete_beat;
  logic [287:0] rete_data;

  sic_bank u_bank2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[4]),
    .scan_out       (scan_out[4]),
    .bank_id        (2'd2),
    .far            (1'b0),
    .iss_in_valid   (iss_east_valid),
    .iss_in_op      (iss_op),
    .iss_in_bank    (iss_bank),
    .iss_in_bctx    (iss_bctx),
    .iss_in_fresh   (iss_fresh),
    .iss_in_lambda  (iss_lambda),
    .iss_in_pinit   (iss_pinit),
    .iss_in_symbol  (iss_symbol),
    .iss_in_pair    (iss_pair),
    .iss_in_x       (iss_x),
    .iss_out_valid  (east_valid),
    .iss_out_op     (east_op),
    .iss_out_bank   (east_bank),
    .iss_out_bctx   (east_bctx),
    .iss_out_fresh  (east_fresh),
    .iss_out_lambda (east_lambda),
    .iss_out_pinit  (east_pinit),
    .iss_out_symbol (east_symbol),
    .iss_out_pair   (east_pair),
    .iss_out_x      (east_x),
    .ret_in_valid   (east_far_valid),
    .ret_in_op      (east_far_op),
    .ret_in_ctx     (east_far_ctx),
    .ret_in_fresh   (east_far_fresh),
    .ret_in_beat    (east_far_beat),
    .ret_in_data    (east_far_data),
    .ret_out_valid  (rete_valid),
    .ret_out_op     (rete_op),
    .ret_out_ctx    (rete_ctx),
    .ret_out_fresh  (rete_fresh),
    .ret_out_beat   (rete_beat),
    .ret_out_data   (rete_data)
  );

  sic_bank u_bank3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5]),
    .scan_out       (scan_out[5]),
    .bank_id        (2'd3),
    .far            (1'b1),
    .iss_in_valid   (east_valid),
    .iss_in_op      (east_op),
    .iss_in_bank    (east_bank),
    .iss_in_bctx    (east_bctx),
    .iss_in_fresh   (east_fresh),
    .iss_in_lambda  (east_lambda),
    .iss_in_pinit   (east_pinit),
    .iss_in_symbol  (east_symbol),
    .iss_in_pair    (east_pair),
    .iss_in_x       (east_x),
    .iss_out_valid  (),
    .iss_out_op     (),
    .iss_out_bank   (),
    .iss_out_bctx   (),
    .iss_out_fresh  (),
    .iss_out_lambda (),
    .iss_out_pinit  (),
    .iss_out_symbol (),
    .iss_out_pair   (),
    .iss_out_x      (),
    .ret_in_valid   (1'b0),
    .ret_in_op      (2'd0),
    .ret_in_ctx     (8'd0),
    .ret_in_fresh   (1'b0),
    .ret_in_beat    (2'd0),
    .ret_in_data    (288'd0),
    .ret_out_valid  (east_far_valid),
    .ret_out_op     (east_far_op),
    .ret_out_ctx    (east_far_ctx),
    .ret_out_fresh  (east_far_fresh),
    .ret_out_beat   (east_far_beat),
    .ret_out_data   (east_far_data)
  );

  // ------------------------------------------------------------
  // Weight engine
  // ------------------------------------------------------------

  sic_weight u_weight (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rst_raw_n      (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[6]),
    .scan_out       (scan_out[6]),
    .s_obs_tvalid   (s_obs_tvalid),
    .s_obs_tready   (s_obs_tready),
    .s_obs_tlast    (s_obs_tlast),
    .s_obs_tdata    (s_obs_tdata),
    .s_obs_tuser    (s_obs_tuser),
    .m_wgt_tvalid   (m_wgt_tvalid),
    .m_wgt_tready   (m_wgt_tready),
    .m_wgt_tlast    (m_wgt_tlast),
    .m_wgt_tdata    (m_wgt_tdata),
    .m_wgt_tuser    (m_wgt_tuser),
    .wiss_valid     (wiss_valid),
    .wiss_op        (wiss_op),
    .wiss_ctx       (wiss_ctx),
    .wiss_fresh     (iss_fresh),
    .wiss_x         (iss_x),
    .retw_valid     (retw_valid),
    .retw_op        (retw_op),
    .retw_ctx       (retw_ctx),
    .retw_fresh     (retw_fresh),
    .retw_beat      (retw_beat),
    .retw_data      (retw_data),
    .rete_valid     (rete_valid),
    .rete_op        (rete_op),
    .rete_ctx       (rete_ctx),
    .rete_fresh     (rete_fresh),
    .rete_beat      (rete_beat),
    .rete_data      (rete_data),
    .obs_head_valid (obs_head_valid),
    .obs_head_tag   (obs_head_tag),
    .obs_head_last  (obs_head_last),
    .beat_taken     (beat_taken),
    .gain_seen      (gain_seen),
    .gain_bank      (gain_bank),
    .rd_done        (rd_done),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data)
  );

  // ------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------

  // Chains 0 and 1 of the top level are stitched by the flow.
  assign scan_out[0] = 1'b0;
  assign scan_out[1] = 1'b0;

endmodule
