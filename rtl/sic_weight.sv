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

  // The error pass writes e at T+24, and the gain reads it back at T+ROUND_TRIP.
  localparam int ERROR_WRITE = 24;
  localparam int ERROR_DELAY = ROUND_TRIP - ERROR_WRITE;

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

  always_ff @(posedge clk) begin
    issue_op_q      <= wiss_op;
    issue_context_q <= wiss_ctx;
    issue_fresh_q   <= wiss_fresh;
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
  // Issue read pipeline, T+2 and T+3
  // ------------------------------------------------------------

  logic read_update_q;
  logic read_weight_q;
  logic read_fresh_q;
  logic capture_update_q;
  logic capture_weight_q;
  logic capture_fresh_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      read_update_q    <= 1'b0;
      read_weight_q    <= 1'b0;
      capture_update_q <= 1'b0;
      capture_weight_q <= 1'b0;
    end else begin
      read_update_q    <= issue_update;
      read_weight_q    <= issue_read_w;
      capture_update_q <= read_update_q;
      capture_weight_q <= read_weight_q;
    end
  end

  always_ff @(posedge clk) begin
    read_fresh_q    <= issue_fresh_q;
    capture_fresh_q <= read_fresh_q;
  end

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
    end else begin
      gain_seen <= gain_start;
    end
  end

  always_ff @(posedge clk) begin
    gain_bank <= return_context_q[1:0];
  end

  // ------------------------------------------------------------
  // Weight SRAM port
  // ------------------------------------------------------------

  // Error read at T+W_ERR_READ, update read at G+W_UPD_READ and write at
  // G+W_WRITE (G = T+ROUND_TRIP). The issue stage keeps them apart. Should
  // they meet, the write wins over the update read, and both over the error read.
  logic         write_request;
  logic [7:0]   update_context;
  logic         port_enable_q;
  logic         port_write_q;
  logic [7:0]   port_address_q;
  logic [511:0] weight_read;
  logic [511:0] weight_update;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      port_enable_q <= 1'b0;
      port_write_q  <= 1'b0;
    end else begin
      port_enable_q <= write_request || gain_start || issue_update || issue_read_w;
      port_write_q  <= write_request;
    end
  end

  always_ff @(posedge clk) begin
    if (write_request) begin
      port_address_q <= update_context;
    end else if (gain_start) begin
      port_address_q <= return_context_q;
    end else if (issue_update || issue_read_w) begin
      port_address_q <= issue_context_q;
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_weight_sram
    sic_sram_256x128 u_sram (
      .clk        (clk),
      .test_en    (test_en),
      .enable     (port_enable_q),
      .write      (port_write_q),
      .address    (port_address_q),
      .write_data (weight_update[q*128 +: 128]),
      .read_data  (weight_read[q*128 +: 128])
    );
  end

  // ------------------------------------------------------------
  // Error delay line
  // ------------------------------------------------------------

  logic        error_valid;
  logic [63:0] error;
  logic [63:0] error_delayed;
  logic [5:0]  write_slot_q;
  logic [5:0]  read_slot_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      write_slot_q <= 6'd0;
      read_slot_q  <= 6'(-ERROR_DELAY);
    end else begin
      write_slot_q <= write_slot_q + 6'd1;
      read_slot_q  <= read_slot_q + 6'd1;
    end
  end

  sic_sram_2p_64x64 u_error_sram (
    .clk           (clk),
    .test_en       (test_en),
    .write_enable  (error_valid),
    .write_address (write_slot_q),
    .write_data    (error),
    .read_enable   (gain_start),
    .read_address  (read_slot_q),
    .read_data     (error_delayed)
  );

  // ------------------------------------------------------------
  // Error pass
  // ------------------------------------------------------------

  sic_weight_error u_error (
    .clk         (clk),
    .rst_n       (reset_n_q),
    .test_en     (test_en),
    .start       (capture_update_q),
    .fresh       (capture_fresh_q),
    .weights     (weight_read),
    .regressor   (regressor_q),
    .observation (observation_q),
    .error_valid (error_valid),
    .error       (error)
  );

  // ------------------------------------------------------------
  // Update pass
  // ------------------------------------------------------------

  logic push;

  sic_weight_update u_update (
    .clk           (clk),
    .rst_n         (reset_n_q),
    .test_en       (test_en),
    .start         (gain_start),
    .fresh         (return_fresh_q),
    .gain_context  (return_context_q),
    .gain          (return_data_q[255:0]),
    .reciprocal    (return_data_q[287:256]),
    .error         (error_delayed),
    .weights       (weight_read),
    .write_request (write_request),
    .push          (push),
    .update_context (update_context),
    .update        (weight_update)
  );

  // ------------------------------------------------------------
  // Weight output
  // ------------------------------------------------------------

  sic_weight_out_fifo u_out_fifo (
    .clk          (clk),
    .rst_n        (reset_n_q),
    .rst_raw_n    (rst_raw_n),
    .test_en      (test_en),
    .push         (push),
    .push_weights (weight_update),
    .push_context (update_context),
    .m_wgt_tvalid (m_wgt_tvalid),
    .m_wgt_tready (m_wgt_tready),
    .m_wgt_tdata  (m_wgt_tdata),
    .m_wgt_tuser  (m_wgt_tuser),
    .m_wgt_tlast  (m_wgt_tlast),
    .beat_taken   (beat_taken)
  );

  // ------------------------------------------------------------
  // Readout snapshot
  // ------------------------------------------------------------

  sic_weight_snapshot u_snapshot (
    .clk            (clk),
    .rst_n          (reset_n_q),
    .test_en        (test_en),
    .weight_capture (capture_weight_q),
    .weight_fresh   (capture_fresh_q),
    .weights        (weight_read),
    .beat_valid     (matrix_beat),
    .beat           (return_beat_q),
    .beat_data      (return_data_q[255:0]),
    .address        (rd_addr),
    .data           (rd_data),
    .done           (rd_done)
  );

endmodule
