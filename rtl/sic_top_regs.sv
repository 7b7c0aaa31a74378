// ============================================================
// sic_top_regs.sv
// Register file and core half of the crossing
// ============================================================

module sic_top_regs
  import sic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        crossing_rst_n,

  input  logic        request_toggle,
  input  logic [11:0] request_addr,
  input  logic [24:0] request_wdata,
  input  logic        request_write,
  output logic        ack_toggle,
  output logic [31:0] response_data,
  output logic        response_error,

  output logic [15:0] lambda_shadow,
  output logic [15:0] pinit,
  output logic [8:0]  first0_shadow,
  output logic [8:0]  last0_shadow,
  output logic [8:0]  first1_shadow,
  output logic [8:0]  last1_shadow,
  output logic        ctx_reset_valid,
  output logic        ctx_reset_all,
  output logic [7:0]  ctx_reset_ctx,
  output logic        readout_pending,
  output logic        readout_kind,
  output logic [7:0]  readout_ctx,
  input  logic        readout_issued,
  input  logic        mismatch,
  output logic        rt_clear,
  input  logic [31:0] rt_bank0,
  input  logic [31:0] rt_bank1,
  input  logic [31:0] rt_bank2,
  input  logic [31:0] rt_bank3,

  input  logic        rd_done,
  output logic [4:0]  rd_addr,
  input  logic [31:0] rd_data
);

  // ------------------------------------------------------------
  // Register addresses
  // ------------------------------------------------------------

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_STATUS    = 12'h004;
  localparam logic [11:0] ADDR_LAMBDA    = 12'h008;
  localparam logic [11:0] ADDR_PINIT     = 12'h00C;
  localparam logic [11:0] ADDR_SUBBAND0  = 12'h010;
  localparam logic [11:0] ADDR_SUBBAND1  = 12'h014;
  localparam logic [11:0] ADDR_CTX_RESET = 12'h018;
  localparam logic [11:0] ADDR_READOUT   = 12'h01C;
  localparam logic [11:0] ADDR_RT_CLEAR  = 12'h020;
  localparam logic [11:0] ADDR_ERR_COUNT = 12'h024;
  localparam logic [11:0] ADDR_RT_BANK0  = 12'h030;
  localparam logic [11:0] ADDR_RT_BANK1  = 12'h034;
  localparam logic [11:0] ADDR_RT_BANK2  = 12'h038;
  localparam logic [11:0] ADDR_RT_BANK3  = 12'h03C;

  // ------------------------------------------------------------
  // Local reset
  // ------------------------------------------------------------

  // A local copy of the synchronized core reset splits its tree.
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  logic        request_sync;
  logic        taken_q;
  logic        capture;
  logic        capture_q;
  logic [11:0] addr_q;
  logic [24:0] wdata_q;
  logic        write_q;
  logic        decode_q;
  logic        ack_q;

  logic        hit_id;
  logic        hit_status;
  logic        hit_lambda;
  logic        hit_pinit;
  logic        hit_subband0;
  logic        hit_subband1;
  logic        hit_ctx_reset;
  logic        hit_readout;
  logic        hit_rt_clear;
  logic        hit_err_count;
  logic        hit_rt_bank0;
  logic        hit_rt_bank1;
  logic        hit_rt_bank2;
  logic        hit_rt_bank3;
  logic        hit_rt_bank;
  logic        read_ok;
  logic        hit_window;
  logic        hit_any;
  logic        hit_read_only;
  logic        hit_write_only;
  logic        lambda_bad;
  logic        pinit_bad;
  logic        subband_bad;
  logic        readout_bad;
  logic        reject;
  logic [31:0] local_data;
  logic [8:0]  subband_first;
  logic [8:0]  subband_last;
  logic [8:0]  subband_width;

  logic        error_q;
  logic [12:0] read_sel_q;
  logic [31:0] window_q;
  logic        wr_status_q;
  logic        wr_lambda_q;
  logic        wr_pinit_q;
  logic        wr_subband0_q;
  logic        wr_subband1_q;
  logic        wr_ctx_reset_q;
  logic        wr_readout_q;
  logic        wr_rt_clear_q;
  logic        wr_err_count_q;
  logic [24:0] wr_data_q;

  logic        reset_seen_q;
  logic        mismatch_seen_q;
  logic        readout_busy_q;
  logic        readout_done_q;
  logic        readout_pending_q;
  logic        readout_kind_q;
  logic [7:0]  readout_ctx_q;
  logic [15:0] lambda_q;
  logic [15:0] pinit_q;
  logic [8:0]  first0_q;
  logic [8:0]  last0_q;
  logic [8:0]  first1_q;
  logic [8:0]  last1_q;
  logic [15:0] err_count_q;
  logic [15:0] err_count_base;
  logic        ctx_reset_valid_q;
  logic        ctx_reset_all_q;
  logic [7:0]  ctx_reset_ctx_q;
  logic        rt_clear_q;

  // ------------------------------------------------------------
  // Request capture
  // ------------------------------------------------------------

  sic_sync u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  assign capture = request_sync ^ taken_q;

  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      taken_q   <= 1'b0;
      capture_q <= 1'b0;
      decode_q  <= 1'b0;
      ack_q     <= 1'b0;
    end else begin
      capture_q <= capture;
      decode_q  <= capture_q;
      if (capture) begin
        taken_q <= request_sync;
      end
      if (decode_q) begin
        ack_q <= ~ack_q;
      end
    end
  end

  // The pclk half holds these fields from its toggle until the acknowledge.
  always_ff @(posedge clk) begin
    if (capture) begin
      addr_q  <= request_addr;
      wdata_q <= request_wdata;
      write_q <= request_write;
    end
  end

  assign rd_addr = addr_q[6:2];

  // ------------------------------------------------------------
  // Address decode and rejection
  // ------------------------------------------------------------

  assign hit_id        = (addr_q == ADDR_ID);
  assign hit_status    = (addr_q == ADDR_STATUS);
  assign hit_lambda    = (addr_q == ADDR_LAMBDA);
  assign hit_pinit     = (addr_q == ADDR_PINIT);
  assign hit_subband0  = (addr_q == ADDR_SUBBAND0);
  assign hit_subband1  = (addr_q == ADDR_SUBBAND1);
  assign hit_ctx_reset = (addr_q == ADDR_CTX_RESET);
  assign hit_readout   = (addr_q == ADDR_READOUT);
  assign hit_rt_clear  = (addr_q == ADDR_RT_CLEAR);
  assign hit_err_count = (addr_q == ADDR_ERR_COUNT);
  assign hit_rt_bank0  = (addr_q == ADDR_RT_BANK0);
  assign hit_rt_bank1  = (addr_q == ADDR_RT_BANK1);
  assign hit_rt_bank2  = (addr_q == ADDR_RT_BANK2);
  assign hit_rt_bank3  = (addr_q == ADDR_RT_BANK3);
  assign hit_rt_bank   = hit_rt_bank0 | hit_rt_bank1 | hit_rt_bank2 | hit_rt_bank3;
  assign hit_window    = (addr_q[11:7] == 5'b00001) & (addr_q[1:0] == 2'b00);

  assign hit_any = hit_id | hit_status | hit_lambda | hit_pinit | hit_subband0 | hit_subband1
                 | hit_ctx_reset | hit_readout | hit_rt_clear | hit_err_count | hit_rt_bank
                 | hit_window;

  assign hit_read_only  = hit_id | hit_rt_bank | hit_window;
  assign hit_write_only = hit_ctx_reset | hit_rt_clear;

  assign subband_first = wdata_q[8:0];
  assign subband_last  = wdata_q[24:16];
  assign subband_width = subband_last - subband_first;

  assign lambda_bad  = (wdata_q[15:0] < 16'h8001);
  assign pinit_bad   = (wdata_q[15:0] == 16'h0000) | (wdata_q[15:0] > 16'd4095);
  assign subband_bad = (subband_last >= subband_first) & (subband_width > 9'd127);
  assign readout_bad = readout_busy_q;

  assign reject = ~hit_any
                | (write_q & hit_read_only)
                | (~write_q & hit_write_only)
                | (write_q & hit_lambda & lambda_bad)
                | (write_q & hit_pinit & pinit_bad)
                | (write_q & (hit_subband0 | hit_subband1) & subband_bad)
                | (write_q & hit_readout & readout_bad);

  // ------------------------------------------------------------
  // Read values
  // ------------------------------------------------------------

  // The read multiplexer takes one-hot selects from the decode stage, so
  // the address compare and the data selection fall in different cycles.
  assign local_data = ({32{read_sel_q[0]}}  & CHIP_ID)
                    | ({32{read_sel_q[1]}}  & {28'h0, readout_done_q, readout_busy_q, mismatch_seen_q, reset_seen_q})
                    | ({32{read_sel_q[2]}}  & {16'h0, lambda_q})
                    | ({32{read_sel_q[3]}}  & {16'h0, pinit_q})
                    | ({32{read_sel_q[4]}}  & {7'h0, last0_q, 7'h0, first0_q})
                    | ({32{read_sel_q[5]}}  & {7'h0, last1_q, 7'h0, first1_q})
                    | ({32{read_sel_q[6]}}  & {23'h0, readout_kind_q, readout_ctx_q})
                    | ({32{read_sel_q[7]}}  & {16'h0, err_count_q})
                    | ({32{read_sel_q[8]}}  & rt_bank0)
                    | ({32{read_sel_q[9]}}  & rt_bank1)
                    | ({32{read_sel_q[10]}} & rt_bank2)
                    | ({32{read_sel_q[11]}} & rt_bank3)
                    | ({32{read_sel_q[12]}} & window_q);

  // ------------------------------------------------------------
  // Decode stage
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      wr_status_q    <= 1'b0;
      wr_lambda_q    <= 1'b0;
      wr_pinit_q     <= 1'b0;
      wr_subband0_q  <= 1'b0;
      wr_subband1_q  <= 1'b0;
      wr_ctx_reset_q <= 1'b0;
      wr_readout_q   <= 1'b0;
      wr_rt_clear_q  <= 1'b0;
      wr_err_count_q <= 1'b0;
    end else begin
      wr_status_q    <= capture_q & write_q & ~reject & hit_status;
      wr_lambda_q    <= capture_q & write_q & ~reject & hit_lambda;
      wr_pinit_q     <= capture_q & write_q & ~reject & hit_pinit;
      wr_subband0_q  <= capture_q & write_q & ~reject & hit_subband0;
      wr_subband1_q  <= capture_q & write_q & ~reject & hit_subband1;
      wr_ctx_reset_q <= capture_q & write_q & ~reject & hit_ctx_reset;
      wr_readout_q   <= capture_q & write_q & ~reject & hit_readout;
      wr_rt_clear_q  <= capture_q & write_q & ~reject & hit_rt_clear;
      wr_err_count_q <= capture_q & write_q & ~reject & hit_err_count;
    end
  end

  assign read_ok = ~write_q & ~reject;

  always_ff @(posedge clk) begin
    if (capture_q) begin
      error_q    <= reject;
      read_sel_q <= {13{read_ok}} & {hit_window, hit_rt_bank3, hit_rt_bank2, hit_rt_bank1,
                                     hit_rt_bank0, hit_err_count, hit_readout, hit_subband1,
                                     hit_subband0, hit_pinit, hit_lambda, hit_status, hit_id};
      window_q   <= rd_data;
      wr_data_q  <= wdata_q;
    end
  end

  // ------------------------------------------------------------
  // Response stage
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (decode_q) begin
      response_error <= error_q;
      response_data  <= local_data;
    end
  end

  assign ack_toggle = ack_q;

  // ------------------------------------------------------------
  // Status
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      reset_seen_q    <= 1'b1;
      mismatch_seen_q <= 1'b0;
    end else begin
      if (wr_status_q & wr_data_q[0]) begin
        reset_seen_q <= 1'b0;
      end
      if (mismatch) begin
        mismatch_seen_q <= 1'b1;
      end else if (wr_status_q & wr_data_q[1]) begin
        mismatch_seen_q <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------
  // Error counter
  // ------------------------------------------------------------

  assign err_count_base = wr_err_count_q ? 16'h0 : err_count_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      err_count_q <= 16'h0;
    end else if (mismatch & (err_count_base != 16'hFFFF)) begin
      err_count_q <= err_count_base + 16'd1;
    end else begin
      err_count_q <= err_count_base;
    end
  end

  // ------------------------------------------------------------
  // Configuration
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      lambda_q <= LAMBDA_RESET;
      pinit_q  <= PINIT_RESET;
      first0_q <= 9'h1FF;
      last0_q  <= 9'h000;
      first1_q <= 9'h1FF;
      last1_q  <= 9'h000;
    end else begin
      if (wr_lambda_q) begin
        lambda_q <= wr_data_q[15:0];
      end
      if (wr_pinit_q) begin
        pinit_q <= wr_data_q[15:0];
      end
      if (wr_subband0_q) begin
        first0_q <= wr_data_q[8:0];
        last0_q  <= wr_data_q[24:16];
      end
      if (wr_subband1_q) begin
        first1_q <= wr_data_q[8:0];
        last1_q  <= wr_data_q[24:16];
      end
    end
  end

  // ------------------------------------------------------------
  // Context reset and monitor clear
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      ctx_reset_valid_q <= 1'b0;
      rt_clear_q        <= 1'b0;
    end else begin
      ctx_reset_valid_q <= wr_ctx_reset_q;
      rt_clear_q        <= wr_rt_clear_q;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_ctx_reset_q) begin
      ctx_reset_all_q <= wr_data_q[8];
      ctx_reset_ctx_q <= wr_data_q[7:0];
    end
  end

  // ------------------------------------------------------------
  // Readout
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      readout_busy_q    <= 1'b0;
      readout_done_q    <= 1'b0;
      readout_pending_q <= 1'b0;
      readout_kind_q    <= 1'b0;
      readout_ctx_q     <= 8'h00;
    end else if (wr_readout_q) begin
      readout_busy_q    <= 1'b1;
      readout_done_q    <= 1'b0;
      readout_pending_q <= 1'b1;
      readout_kind_q    <= wr_data_q[8];
      readout_ctx_q     <= wr_data_q[7:0];
    end else begin
      if (readout_issued) begin
        readout_pending_q <= 1'b0;
      end
      if (rd_done & readout_busy_q & ~readout_pending_q) begin
        readout_busy_q <= 1'b0;
        readout_done_q <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------

  assign lambda_shadow   = lambda_q;
  assign pinit           = pinit_q;
  assign first0_shadow   = first0_q;
  assign last0_shadow    = last0_q;
  assign first1_shadow   = first1_q;
  assign last1_shadow    = last1_q;
  assign ctx_reset_valid = ctx_reset_valid_q;
  assign ctx_reset_all   = ctx_reset_all_q;
  assign ctx_reset_ctx   = ctx_reset_ctx_q;
  assign readout_pending = readout_pending_q;
  assign readout_kind    = readout_kind_q;
  assign readout_ctx     = readout_ctx_q;
  assign rt_clear        = rt_clear_q;

endmodule
