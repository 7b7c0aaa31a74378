// ============================================================
// sic_weight_out_fifo.sv
// Weight beat queue and stream output register
// ============================================================

module sic_weight_out_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_raw_n,
  input  logic         test_en,

  input  logic         push,
  input  logic [127:0] push_beat,
  input  logic [7:0]   push_context,

  output logic         m_wgt_tvalid,
  input  logic         m_wgt_tready,
  output logic [127:0] m_wgt_tdata,
  output logic [9:0]   m_wgt_tuser,
  output logic         m_wgt_tlast,
  output logic         beat_taken
);

  // ------------------------------------------------------------
  // Beat entries
  // ------------------------------------------------------------

  // Beats arrive in packet order, so an entry's beat number is its index
  // modulo 4 and the context is kept once for each group of four. The
  // pointers carry one wrap bit above the entry index.
  logic [127:0] entry_beat [16];
  logic [7:0]   group_context [4];
  logic [15:0]  entry_clk;
  logic [4:0]   write_entry_q;
  logic [4:0]   read_entry_q;
  logic         empty;

  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic [127:0] beat_q;

    sic_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (push && (write_entry_q[3:0] == 4'(e))),
      .test_en (test_en),
      .gclk    (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      beat_q <= push_beat;
    end

    assign entry_beat[e] = beat_q;

    if (e % 4 == 0) begin : g_context
      logic [7:0] context_q;

      always_ff @(posedge entry_clk[e]) begin
        context_q <= push_context;
      end

      assign group_context[e/4] = context_q;
    end
  end

  assign empty = (write_entry_q == read_entry_q);

  // ------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------

  logic         out_valid_q;
  logic [127:0] out_data_q;
  logic [9:0]   out_user_q;
  logic         out_last_q;
  logic         taken;
  logic         load_out;

  // Valid is cut by the raw reset so no beat is handed over during a reset.
  assign m_wgt_tvalid = out_valid_q && rst_n && rst_raw_n;
  assign taken        = m_wgt_tvalid && m_wgt_tready;
  assign load_out     = (!out_valid_q || taken) && !empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_entry_q <= 5'd0;
      read_entry_q  <= 5'd0;
      out_valid_q  <= 1'b0;
      beat_taken   <= 1'b0;
    end else begin
      if (push) begin
        write_entry_q <= write_entry_q + 5'd1;
      end
      if (load_out) begin
        read_entry_q <= read_entry_q + 5'd1;
      end
      out_valid_q <= load_out || (out_valid_q && !taken);
      beat_taken  <= taken;
    end
  end

  always_ff @(posedge clk) begin
    if (load_out) begin
      out_data_q <= entry_beat[read_entry_q[3:0]];
      out_user_q <= {group_context[read_entry_q[3:2]], read_entry_q[1:0]};
      out_last_q <= (read_entry_q[1:0] == 2'd3);
    end
  end

  assign m_wgt_tdata = out_data_q;
  assign m_wgt_tuser = out_user_q;
  assign m_wgt_tlast = out_last_q;

endmodule
