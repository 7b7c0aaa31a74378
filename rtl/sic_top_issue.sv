// ============================================================
// sic_top_issue.sv
// Pairing, scheduling and issue register
// ============================================================

module sic_top_issue
  import sic_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         head_valid,
  input  logic [255:0] head_data,
  input  logic [16:0]  head_tag,
  input  logic         head_last,
  output logic         head_pop,

  input  logic         obs_head_valid,
  input  logic [16:0]  obs_head_tag,
  input  logic         obs_head_last,
  input  logic         beat_taken,

  input  logic [15:0]  lambda_shadow,
  input  logic [15:0]  pinit,
  input  logic [8:0]   first0_shadow,
  input  logic [8:0]   last0_shadow,
  input  logic [8:0]   first1_shadow,
  input  logic [8:0]   last1_shadow,
  input  logic         ctx_reset_valid,
  input  logic         ctx_reset_all,
  input  logic [7:0]   ctx_reset_ctx,
  input  logic         readout_pending,
  input  logic         readout_kind,
  input  logic [7:0]   readout_ctx,
  output logic         readout_issued,
  output logic         mismatch,

  output logic         iss_west_valid,
  output logic         iss_east_valid,
  output logic [1:0]   iss_op,
  output logic [1:0]   iss_bank,
  output logic [5:0]   iss_bctx,
  output logic         iss_fresh,
  output logic [15:0]  iss_lambda,
  output logic [15:0]  iss_pinit,
  output logic [3:0]   iss_symbol,
  output logic [2:0]   iss_pair,
  output logic [255:0] iss_x,
  output logic         wiss_valid,
  output logic [1:0]   wiss_op,
  output logic [7:0]   wiss_ctx
);

  localparam logic [1:0] OP_UPDATE   = 2'd0;
  localparam logic [1:0] OP_READ_P   = 2'd1;
  localparam logic [1:0] OP_READ_W   = 2'd1;
  localparam logic [1:0] OP_DROP_OBS = 2'd2;

  localparam int HISTORY      = (FORBID_WRITE_DELTA > FORBID_READ_DELTA) ? FORBID_WRITE_DELTA
                                                                         : FORBID_READ_DELTA;
  localparam int CREDIT_WIDTH = $clog2(OUT_FIFO_BEATS + 1);
  localparam int COUNT_WIDTH  = $clog2(UPDATE_SPACING + 1);

  // ------------------------------------------------------------
  // Local reset
  // ------------------------------------------------------------

  // A local copy of the synchronized core reset splits its tree.
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // ------------------------------------------------------------
  // Active configuration
  // ------------------------------------------------------------

  logic        switch_q;
  logic [15:0] lambda_q;
  logic [8:0]  first0_q;
  logic [8:0]  last0_q;
  logic [8:0]  first1_q;
  logic [8:0]  last1_q;
  logic [1:0]  range_clear;

  // A changed range clears its carrier's valid bits one cycle after the
  // switch, which keeps the range compare off the 128-bit clear fan-out.
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      range_clear <= 2'b00;
    end else begin
      range_clear[0] <= switch_q & ((first0_q != first0_shadow) | (last0_q != last0_shadow));
      range_clear[1] <= switch_q & ((first1_q != first1_shadow) | (last1_q != last1_shadow));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      lambda_q <= LAMBDA_RESET;
      first0_q <= 9'h1FF;
      last0_q  <= 9'h000;
      first1_q <= 9'h1FF;
      last1_q  <= 9'h000;
    end else if (switch_q) begin
      lambda_q <= lambda_shadow;
      first0_q <= first0_shadow;
      last0_q  <= last0_shadow;
      first1_q <= first1_shadow;
      last1_q  <= last1_shadow;
    end
  end

  // ------------------------------------------------------------
  // Pair evaluation
  // ------------------------------------------------------------

  logic        head_carrier;
  logic [8:0]  head_rb;
  logic [8:0]  range_first;
  logic [8:0]  range_last;
  logic [3:0]  obs_ahead;
  logic [3:0]  reg_ahead;
  logic        obs_pop;
  logic        obs_pop_q1;
  logic        obs_pop_q2;

  logic        eval_reg_q;
  logic        eval_obs_q;
  logic        eval_match_q;
  logic        eval_reg_older_q;
  logic        eval_obs_older_q;
  logic        eval_inside_q;
  logic        eval_obs_last_q;
  logic [7:0]  eval_ctx_q;
  logic [7:0]  head_ctx;
  logic [15:0] eval_high;
  logic [15:0] eval_low;

  assign head_carrier = head_tag[12];
  assign head_rb      = head_tag[11:3];
  assign range_first  = head_carrier ? first1_q : first0_q;
  assign range_last   = head_carrier ? last1_q  : last0_q;

  assign head_ctx     = {head_carrier, head_rb[6:0] - range_first[6:0]};

  assign obs_ahead = obs_head_tag[16:13] - head_tag[16:13];
  assign reg_ahead = head_tag[16:13] - obs_head_tag[16:13];

  // The observation head shows a pop two cycles after the issue register
  // holds it, so an evaluation is stale for three cycles after a pop.
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      eval_reg_q <= 1'b0;
      eval_obs_q <= 1'b0;
      obs_pop_q1 <= 1'b0;
      obs_pop_q2 <= 1'b0;
    end else begin
      eval_reg_q <= head_valid & ~head_pop & ~switch_q;
      eval_obs_q <= obs_head_valid & ~obs_pop & ~obs_pop_q1 & ~obs_pop_q2;
      obs_pop_q1 <= obs_pop;
      obs_pop_q2 <= obs_pop_q1;
    end
  end

  always_ff @(posedge clk) begin
    eval_match_q     <= (head_tag == obs_head_tag);
    eval_reg_older_q <= (obs_ahead != 4'd0) & ((obs_ahead == 4'd8) | ~obs_ahead[3]);
    eval_obs_older_q <= (reg_ahead != 4'd0) & ~reg_ahead[3];
    eval_inside_q    <= (head_rb >= range_first) & (head_rb <= range_last);
    eval_obs_last_q  <= obs_head_last;
    eval_ctx_q       <= head_ctx;
  end

  assign eval_high = 16'(1) << eval_ctx_q[7:4];
  assign eval_low  = 16'(1) << eval_ctx_q[3:0];

  // ------------------------------------------------------------
  // Schedule state
  // ------------------------------------------------------------

  logic [COUNT_WIDTH-1:0]  gap_q;
  logic [COUNT_WIDTH-1:0]  bank_count_q [4];
  logic [3:0]              bank_ready;
  logic [HISTORY-1:0]      history_q;
  logic [CREDIT_WIDTH-1:0] credit_q;
  logic                    gap_ok;
  logic                    credit_ok;
  logic                    forbid;

  assign gap_ok    = (gap_q == '0);
  assign credit_ok = (credit_q >= CREDIT_WIDTH'(4));
  assign forbid    = history_q[FORBID_READ_DELTA-1] | history_q[FORBID_WRITE_DELTA-1];

  for (genvar b = 0; b < 4; b++) begin : g_ready
    assign bank_ready[b] = (bank_count_q[b] == '0);
  end

  // ------------------------------------------------------------
  // Decision
  // ------------------------------------------------------------

  logic       reg_drop_q;
  logic       obs_drop_q;
  logic       lookup_valid_q;
  logic       readout_armed_q;
  logic       pair_ready;
  logic       readout_go;
  logic       update_go;
  logic       consume_go;
  logic       mismatch_go;
  logic       reg_drop_go;
  logic       obs_drop_go;
  logic [1:0] eval_bank;
  logic [1:0] readout_bank;

  assign eval_bank    = eval_ctx_q[1:0];
  assign readout_bank = readout_ctx[1:0];

  // A readout waits two cycles after a range switch, until its valid bit
  // lookup has seen the clear.
  assign readout_go = readout_pending & readout_armed_q & ~switch_q & ~(|range_clear) & gap_ok
                    & bank_ready[readout_bank] & (~readout_kind | ~forbid);

  assign pair_ready  = eval_reg_q & eval_obs_q & lookup_valid_q & ~reg_drop_q & ~obs_drop_q;
  assign mismatch_go = pair_ready & ~eval_match_q;
  assign update_go   = pair_ready & ~readout_go & eval_match_q & eval_inside_q
                     & bank_ready[eval_bank] & credit_ok & gap_ok & ~forbid;
  assign consume_go  = pair_ready & ~readout_go & eval_match_q & ~eval_inside_q & gap_ok;
  assign obs_drop_go = obs_drop_q & eval_obs_q & ~readout_go & gap_ok;

  // Regressors are dropped from the skid head directly, one a cycle.
  assign reg_drop_go = reg_drop_q & head_valid;

  assign head_pop = update_go | consume_go | reg_drop_go;
  assign obs_pop  = update_go | consume_go | obs_drop_go;

  // Both streams drop up to their next TLAST after a core reset.
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      reg_drop_q <= 1'b1;
      obs_drop_q <= 1'b1;
      switch_q   <= 1'b0;
    end else begin
      if (reg_drop_go & head_last) begin
        reg_drop_q <= 1'b0;
      end else if (mismatch_go & ~eval_obs_older_q) begin
        reg_drop_q <= 1'b1;
      end
      if (obs_drop_go & eval_obs_last_q) begin
        obs_drop_q <= 1'b0;
      end else if (mismatch_go & ~eval_reg_older_q) begin
        obs_drop_q <= 1'b1;
      end
      switch_q <= head_pop & head_last;
    end
  end

  assign readout_issued = readout_go;
  assign mismatch       = mismatch_go;

  // ------------------------------------------------------------
  // Context valid vector
  // ------------------------------------------------------------

  logic [255:0] valid_q;
  logic [255:0] valid_set;
  logic [255:0] valid_clear;
  logic [15:0]  set_high_q;
  logic [15:0]  set_low_q;
  logic [15:0]  readout_high;
  logic [15:0]  readout_low;
  logic         eval_clear_hit;
  logic         readout_clear_hit;
  logic [15:0]  eval_group_q;
  logic [15:0]  readout_group_q;
  logic         eval_cleared_q;
  logic         readout_cleared_q;
  logic         eval_fresh;
  logic         readout_fresh;

  for (genvar c = 0; c < 256; c++) begin : g_valid
    assign valid_set[c]   = set_high_q[c / 16] & set_low_q[c % 16];
    assign valid_clear[c] = (ctx_reset_valid & (ctx_reset_all | (ctx_reset_ctx == 8'(c))))
                          | range_clear[c / 128];
  end

  assign eval_clear_hit    = (ctx_reset_valid & (ctx_reset_all | (ctx_reset_ctx == eval_ctx_q)))
                           | range_clear[eval_ctx_q[7]];
  assign readout_clear_hit = (ctx_reset_valid & (ctx_reset_all | (ctx_reset_ctx == readout_ctx)))
                           | range_clear[readout_ctx[7]];

  // An update sets its valid bit one cycle after the decision. A clear of
  // the same context in the decision cycle cancels the set, so the next
  // update of it is fresh.
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      set_low_q <= '0;
    end else begin
      set_low_q <= eval_low & {16{update_go & ~eval_clear_hit}};
    end
  end

  always_ff @(posedge clk) begin
    set_high_q <= eval_high;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q | valid_set) & ~valid_clear;
    end
  end

  // ------------------------------------------------------------
  // Fresh lookup
  // ------------------------------------------------------------

  // The lookup selects a group of 16 bits one cycle ahead of its use, and a
  // clear served in that cycle counts as already done.
  assign readout_high = 16'(1) << readout_ctx[7:4];
  assign readout_low  = 16'(1) << readout_ctx[3:0];

  for (genvar g = 0; g < 16; g++) begin : g_group
    always_ff @(posedge clk) begin
      eval_group_q[g]    <= |(valid_q[16*g +: 16] & eval_low);
      readout_group_q[g] <= |(valid_q[16*g +: 16] & readout_low);
    end
  end

  always_ff @(posedge clk) begin
    eval_cleared_q    <= eval_clear_hit;
    readout_cleared_q <= readout_clear_hit;
  end

  assign eval_fresh    = ~|(eval_group_q & eval_high) | eval_cleared_q;
  assign readout_fresh = ~|(readout_group_q & readout_high) | readout_cleared_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      lookup_valid_q  <= 1'b0;
      readout_armed_q <= 1'b0;
    end else begin
      lookup_valid_q  <= eval_reg_q & eval_obs_q & ~head_pop & ~obs_pop;
      readout_armed_q <= readout_pending & ~readout_go;
    end
  end

  // ------------------------------------------------------------
  // Schedule update
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      gap_q    <= '0;
      credit_q <= CREDIT_WIDTH'(OUT_FIFO_BEATS);
    end else begin
      if (update_go | readout_go | consume_go | obs_drop_go) begin
        gap_q <= COUNT_WIDTH'(MIN_ISSUE_GAP - 1);
      end else if (!gap_ok) begin
        gap_q <= gap_q - 1'b1;
      end
      credit_q <= credit_q - (update_go ? CREDIT_WIDTH'(4) : '0) + CREDIT_WIDTH'(beat_taken);
    end
  end

  // The history needs no reset. After a reset it can only hold an issue
  // back, and it has shifted out long before software can set a subband.
  always_ff @(posedge clk) begin
    history_q <= {history_q[HISTORY-2:0], update_go};
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!reset_n_q) begin
        bank_count_q[b] <= '0;
      end else if (update_go & (eval_bank == 2'(b))) begin
        bank_count_q[b] <= COUNT_WIDTH'(UPDATE_SPACING - 1);
      end else if (readout_go & ~readout_kind & (readout_bank == 2'(b))) begin
        bank_count_q[b] <= COUNT_WIDTH'(READP_BUSY - 1);
      end else if (!bank_ready[b]) begin
        bank_count_q[b] <= bank_count_q[b] - 1'b1;
      end
    end
  end

  // ------------------------------------------------------------
  // Issue register
  // ------------------------------------------------------------

  logic         west_valid_q;
  logic         east_valid_q;
  logic         weight_valid_q;
  logic [1:0]   bank_op_q;
  logic [1:0]   weight_op_q;
  logic [7:0]   ctx_q;
  logic         fresh_q;
  logic [15:0]  lambda_issue_q;
  logic [15:0]  pinit_issue_q;
  logic [3:0]   symbol_q;
  logic [2:0]   pair_q;
  logic [255:0] x_q;
  logic         bank_go;
  logic         bank_go_east;

  assign bank_go      = update_go | (readout_go & ~readout_kind);
  assign bank_go_east = readout_go ? readout_bank[1] : eval_bank[1];

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      west_valid_q   <= 1'b0;
      east_valid_q   <= 1'b0;
      weight_valid_q <= 1'b0;
    end else begin
      west_valid_q   <= bank_go & ~bank_go_east;
      east_valid_q   <= bank_go & bank_go_east;
      weight_valid_q <= update_go | (readout_go & readout_kind) | consume_go | obs_drop_go;
    end
  end

  // The payload is loaded in every cycle and is read only with a valid.
  always_ff @(posedge clk) begin
    bank_op_q      <= readout_go ? OP_READ_P : OP_UPDATE;
    weight_op_q    <= readout_go ? OP_READ_W : (update_go ? OP_UPDATE : OP_DROP_OBS);
    ctx_q          <= readout_go ? readout_ctx : eval_ctx_q;
    fresh_q        <= readout_go ? readout_fresh : eval_fresh;
    lambda_issue_q <= lambda_q;
    pinit_issue_q  <= pinit;
    symbol_q       <= head_tag[16:13];
    pair_q         <= head_tag[2:0];
    x_q            <= head_data;
  end

  assign iss_west_valid = west_valid_q;
  assign iss_east_valid = east_valid_q;
  assign iss_op         = bank_op_q;
  assign iss_bank       = ctx_q[1:0];
  assign iss_bctx       = ctx_q[7:2];
  assign iss_fresh      = fresh_q;
  assign iss_lambda     = lambda_issue_q;
  assign iss_pinit      = pinit_issue_q;
  assign iss_symbol     = symbol_q;
  assign iss_pair       = pair_q;
  assign iss_x          = x_q;
  assign wiss_valid     = weight_valid_q;
  assign wiss_op        = weight_op_q;
  assign wiss_ctx       = ctx_q;

endmodule
