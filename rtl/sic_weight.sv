// ============================================================
// sic_weight.sv
// Weight engine partition
// ============================================================

module sic_weight
  import sic_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_raw_n,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [0:0]   scan_in,
  output logic [0:0]   scan_out,

  input  logic         s_obs_tvalid,
  output logic         s_obs_tready,
  input  logic [63:0]  s_obs_tdata,
  input  logic [16:0]  s_obs_tuser,
  input  logic         s_obs_tlast,

  output logic         m_wgt_tvalid,
  input  logic         m_wgt_tready,
  output logic [127:0] m_wgt_tdata,
  output logic [9:0]   m_wgt_tuser,
  output logic         m_wgt_tlast,

  input  logic         wiss_valid,
  input  logic [1:0]   wiss_op,
  input  logic [7:0]   wiss_ctx,
  input  logic         wiss_fresh,
  input  logic [255:0] wiss_x,

  input  logic         retw_valid,
  input  logic [1:0]   retw_op,
  input  logic [7:0]   retw_ctx,
  input  logic         retw_fresh,
  input  logic [1:0]   retw_beat,
  input  logic [287:0] retw_data,

  input  logic         rete_valid,
  input  logic [1:0]   rete_op,
  input  logic [7:0]   rete_ctx,
  input  logic         rete_fresh,
  input  logic [1:0]   rete_beat,
  input  logic [287:0] rete_data,

  output logic         obs_head_valid,
  output logic [16:0]  obs_head_tag,
  output logic         obs_head_last,
  output logic         beat_taken,
  output logic         gain_seen,
  output logic [1:0]   gain_bank,
  output logic         rd_done,
  input  logic [4:0]   rd_addr,
  output logic [31:0]  rd_data
);

  localparam logic [1:0] OP_UPDATE   = 2'd0;
  localparam logic [1:0] OP_READ_W   = 2'd1;
  localparam logic [1:0] OP_DROP_OBS = 2'd2;
  localparam logic [1:0] RET_GAIN    = 2'd0;
  localparam logic [1:0] RET_P_BEAT  = 2'd1;

  // ------------------------------------------------------------
  // Reset, test and scan
  // ------------------------------------------------------------

  logic reset_n_q;
  logic test_en;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign test_en  = test_mode || scan_en;
  assign scan_out = 1'b0;

  // ------------------------------------------------------------
  // Issue register, T+1
  // ------------------------------------------------------------

  logic         issue_valid_q;
  logic [1:0]   issue_op_q;
  logic [7:0]   issue_context_q;
  logic         issue_fresh_q;
  logic [255:0] regressor_q;
  logic         regressor_clk;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= wiss_valid;
    end
  end

  // Held until the next operation, since the read sequence runs to T+15.
  always_ff @(posedge clk) begin
    if (wiss_valid) begin
      issue_op_q      <= wiss_op;
      issue_context_q <= wiss_ctx;
      issue_fresh_q   <= wiss_fresh;
    end
  end

  sic_clock_gate u_regressor_gate (
    .clk     (clk),
    .en      (wiss_valid && (wiss_op == OP_UPDATE)),
    .test_en (test_en),
    .gclk    (regressor_clk)
  );

  always_ff @(posedge regressor_clk) begin
    regressor_q <= wiss_x;
  end

  // ------------------------------------------------------------
  // Observation buffer
  // ------------------------------------------------------------

  logic        issue_update;
  logic        issue_read_w;
  logic        observation_pop;
  logic [63:0] head_data;
  logic [63:0] observation_q;

  assign issue_update    = issue_valid_q && (issue_op_q == OP_UPDATE);
  assign issue_read_w    = issue_valid_q && (issue_op_q == OP_READ_W);
  assign observation_pop = issue_update || (issue_valid_q && (issue_op_q == OP_DROP_OBS));

  sic_weight_obs_buffer u_obs_buffer (
    .clk          (clk),
    .rst_n        (reset_n_q),
    .rst_raw_n    (rst_raw_n),
    .s_obs_tvalid (s_obs_tvalid),
    .s_obs_tready (s_obs_tready),
    .s_obs_tdata  (s_obs_tdata),
    .s_obs_tuser  (s_obs_tuser),
    .s_obs_tlast  (s_obs_tlast),
    .pop          (observation_pop),
    .head_valid   (obs_head_valid),
    .head_data    (head_data),
    .head_tag     (obs_head_tag),
    .head_last    (obs_head_last)
  );

  always_ff @(posedge clk) begin
    if (issue_update) begin
      observation_q <= head_data;
    end
  end

  // ------------------------------------------------------------
  // Issue read sequence, T+1 to T+15
  // ------------------------------------------------------------

  // Quarter q is requested at step 4q, so it is read at T+2+4q and taken at
  // step 4q+2 (T+3+4q). Every pass visits the quarters 4 cycles apart, which
  // keeps the offsets between passes equal on every quarter.
  logic       sequence_active_q;
  logic [3:0] sequence_step_q;
  logic       sequence_weight_q;
  logic       sequence_start;
  logic       sequence_read;
  logic [1:0] sequence_read_quarter;
  logic       sequence_capture;
  logic [1:0] sequence_quarter;

  assign sequence_start = issue_update || issue_read_w;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      sequence_active_q <= 1'b0;
    end else if (sequence_start) begin
      sequence_active_q <= 1'b1;
    end else if (sequence_step_q == 4'd14) begin
      sequence_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sequence_start) begin
      sequence_step_q   <= 4'd1;
      sequence_weight_q <= issue_read_w;
    end else if (sequence_active_q) begin
      sequence_step_q <= sequence_step_q + 4'd1;
    end
  end

  assign sequence_read         = sequence_start || (sequence_active_q && (sequence_step_q[1:0] == 2'd0));
  assign sequence_read_quarter = sequence_start ? 2'd0 : sequence_step_q[3:2];
  assign sequence_capture      = sequence_active_q && (sequence_step_q[1:0] == 2'd2);
  assign sequence_quarter      = sequence_step_q[3:2];

  // ------------------------------------------------------------
  // Gain input register
  // ------------------------------------------------------------

  logic         return_valid_q;
  logic [1:0]   return_op_q;
  logic [7:0]   return_context_q;
  logic         return_fresh_q;
  logic [1:0]   return_beat_q;
  logic [287:0] return_data_q;
  logic         gain_start;
  logic         matrix_beat;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      return_valid_q <= 1'b0;
    end else begin
      return_valid_q <= retw_valid || rete_valid;
    end
  end

  // The two sides never return in the same cycle.
  always_ff @(posedge clk) begin
    if (retw_valid) begin
      return_op_q      <= retw_op;
      return_context_q <= retw_ctx;
      return_fresh_q   <= retw_fresh;
      return_beat_q    <= retw_beat;
      return_data_q    <= retw_data;
    end else if (rete_valid) begin
      return_op_q      <= rete_op;
      return_context_q <= rete_ctx;
      return_fresh_q   <= rete_fresh;
      return_beat_q    <= rete_beat;
      return_data_q    <= rete_data;
    end
  end

  assign gain_start  = return_valid_q && (return_op_q == RET_GAIN);
  assign matrix_beat = return_valid_q && (return_op_q == RET_P_BEAT);

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      gain_seen <= 1'b0;
      gain_bank <= 2'd0;
    end else begin
      gain_seen <= gain_start;
      if (gain_start) begin
        gain_bank <= return_context_q[1:0];
      end
    end
  end

  // ------------------------------------------------------------
  // Dither order, issue to gain
  // ------------------------------------------------------------

  // The symbol number and subcarrier pair of each update's tag wait here
  // from its issue to its gain. Gains return in issue order, and a bank
  // takes its next operation only after its gain has left, so at most four
  // updates (one in each bank) wait.
  logic [6:0] order_q [4];
  logic [1:0] order_write_q;
  logic [1:0] order_read_q;
  logic [3:0] gain_symbol_q;
  logic [2:0] gain_pair_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      order_write_q <= 2'd0;
      order_read_q  <= 2'd0;
    end else begin
      if (issue_update) begin
        order_write_q <= order_write_q + 2'd1;
      end
      if (gain_start) begin
        order_read_q <= order_read_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_update) begin
      order_q[order_write_q] <= {obs_head_tag[16:13], obs_head_tag[2:0]};
    end
    if (gain_start) begin
      {gain_symbol_q, gain_pair_q} <= order_q[order_read_q];
    end
  end

  // ------------------------------------------------------------
  // Weight SRAM ports
  // ------------------------------------------------------------

  // Quarter 0 sees the error read at T+W_ERR_READ, the update read at
  // G+W_UPD_READ and the write at G+W_WRITE (G = T+ROUND_TRIP), and quarter q
  // each of them 4q cycles later. The issue stage keeps them apart. Should
  // they meet, the write wins over the update read, and both over the error read.
  logic         update_read;
  logic [1:0]   update_read_quarter;
  logic [7:0]   update_read_context;
  logic         update_write;
  logic [1:0]   update_write_quarter;
  logic [7:0]   update_write_context;
  logic [511:0] weight_read;
  logic [127:0] weight_write;
  logic [127:0] sequence_data;

  for (genvar q = 0; q < 4; q++) begin : g_weight_sram
    logic       enable_q;
    logic       write_q;
    logic [7:0] address_q;
    logic       write_hit;
    logic       read_hit;
    logic       sequence_hit;

    assign write_hit    = update_write && (update_write_quarter == 2'(q));
    assign read_hit     = update_read && (update_read_quarter == 2'(q));
    assign sequence_hit = sequence_read && (sequence_read_quarter == 2'(q));

    always_ff @(posedge clk) begin
      if (!reset_n_q) begin
        enable_q <= 1'b0;
        write_q  <= 1'b0;
      end else begin
        enable_q <= write_hit || read_hit || sequence_hit;
        write_q  <= write_hit;
      end
    end

    always_ff @(posedge clk) begin
      if (write_hit) begin
        address_q <= update_write_context;
      end else if (read_hit) begin
        address_q <= update_read_context;
      end else if (sequence_hit) begin
        address_q <= issue_context_q;
      end
    end

    sic_sram_256x128 u_sram (
      .clk        (clk),
      .test_en    (test_en),
      .enable     (enable_q),
      .write      (write_q),
      .address    (address_q),
      .write_data (weight_write),
      .read_data  (weight_read[q*128 +: 128])
    );
  end

  assign sequence_data = weight_read[sequence_quarter*128 +: 128];

  // ------------------------------------------------------------
  // Error pass
  // ------------------------------------------------------------

  logic        error_valid;
  logic [63:0] error;
  logic [63:0] error_delayed;

  sic_weight_error u_error (
    .clk             (clk),
    .rst_n           (reset_n_q),
    .test_en         (test_en),
    .capture         (sequence_capture && !sequence_weight_q),
    .capture_quarter (sequence_quarter),
    .fresh           (issue_fresh_q),
    .weights         (sequence_data),
    .regressor       (regressor_q),
    .observation     (observation_q),
    .error_valid     (error_valid),
    .error           (error)
  );

  // ------------------------------------------------------------
  // Update pass
  // ------------------------------------------------------------

  logic push;

  sic_weight_update u_update (
    .clk             (clk),
    .rst_n           (reset_n_q),
    .test_en         (test_en),
    .start           (gain_start),
    .fresh           (return_fresh_q),
    .gain_context    (return_context_q),
    .gain            (return_data_q[255:0]),
    .reciprocal      (return_data_q[287:256]),
    .gain_symbol     (gain_symbol_q),
    .gain_pair       (gain_pair_q),
    .error           (error_delayed),
    .weights         (weight_read),
    .read_request    (update_read),
    .read_quarter    (update_read_quarter),
    .read_context    (update_read_context),
    .write_request   (update_write),
    .write_quarter   (update_write_quarter),
    .write_context   (update_write_context),
    .push            (push),
    .update          (weight_write)
  );

  // ------------------------------------------------------------
  // Error delay and weight output
  // ------------------------------------------------------------

  sic_weight_queue u_queue (
    .clk           (clk),
    .rst_n         (reset_n_q),
    .rst_raw_n     (rst_raw_n),
    .test_en       (test_en),
    .error_valid   (error_valid),
    .error         (error),
    .error_read    (gain_start),
    .error_delayed (error_delayed),
    .push          (push),
    .push_beat     (weight_write),
    .push_context  (return_context_q),
    .m_wgt_tvalid  (m_wgt_tvalid),
    .m_wgt_tready  (m_wgt_tready),
    .m_wgt_tdata   (m_wgt_tdata),
    .m_wgt_tuser   (m_wgt_tuser),
    .m_wgt_tlast   (m_wgt_tlast),
    .beat_taken    (beat_taken)
  );

  // ------------------------------------------------------------
  // Readout snapshot
  // ------------------------------------------------------------

  sic_weight_snapshot u_snapshot (
    .clk            (clk),
    .rst_n          (reset_n_q),
    .test_en        (test_en),
    .weight_capture (sequence_capture && sequence_weight_q),
    .weight_quarter (sequence_quarter),
    .weight_fresh   (issue_fresh_q),
    .weights        (sequence_data),
    .beat_valid     (matrix_beat),
    .beat           (return_beat_q),
    .beat_data      (return_data_q[255:0]),
    .address        (rd_addr),
    .data           (rd_data),
    .done           (rd_done)
  );

endmodule
