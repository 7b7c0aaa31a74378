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
  input  logic [511:0] push_weights,
  input  logic [7:0]   push_context,

  output logic         m_wgt_tvalid,
  input  logic         m_wgt_tready,
  output logic [127:0] m_wgt_tdata,
  output logic [9:0]   m_wgt_tuser,
  output logic         m_wgt_tlast,
  output logic         beat_taken
);

  // ------------------------------------------------------------
  // Update slots, four beats each
  // ------------------------------------------------------------

  // Four slots hold the 16 beats of OUT_FIFO_BEATS. The slot pointers carry
  // one wrap bit above the slot index.
  logic [511:0] slot_weights [4];
  logic [7:0]   slot_context [4];
  logic [3:0]   slot_clk;
  logic [2:0]   write_slot_q;
  logic [2:0]   read_slot_q;
  logic [1:0]   read_beat_q;
  logic         empty;

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic [511:0] weights_q;
    logic [7:0]   context_q;

    sic_clock_gate u_slot_gate (
      .clk     (clk),
      .en      (push && (write_slot_q[1:0] == 2'(s))),
      .test_en (test_en),
      .gclk    (slot_clk[s])
    );

    always_ff @(posedge slot_clk[s]) begin
      weights_q <= push_weights;
      context_q <= push_context;
    end

    assign slot_weights[s] = weights_q;
    assign slot_context[s] = context_q;
  end

  assign empty = (write_slot_q == read_slot_q);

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
      write_slot_q <= '0;
      read_slot_q  <= '0;
      read_beat_q  <= 2'd0;
      out_valid_q  <= 1'b0;
      beat_taken   <= 1'b0;
    end else begin
      if (push) begin
        write_slot_q <= write_slot_q + 1'b1;
      end
      if (load_out) begin
        read_beat_q <= read_beat_q + 2'd1;
      end
      if (load_out && (read_beat_q == 2'd3)) begin
        read_slot_q <= read_slot_q + 1'b1;
      end
      out_valid_q <= load_out || (out_valid_q && !taken);
      beat_taken  <= taken;
    end
  end

  always_ff @(posedge clk) begin
    if (load_out) begin
      out_data_q <= slot_weights[read_slot_q[1:0]][read_beat_q*128 +: 128];
      out_user_q <= {slot_context[read_slot_q[1:0]], read_beat_q};
      out_last_q <= (read_beat_q == 2'd3);
    end
  end

  assign m_wgt_tdata = out_data_q;
  assign m_wgt_tuser = out_user_q;
  assign m_wgt_tlast = out_last_q;

endmodule
