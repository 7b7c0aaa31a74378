// ============================================================
// sic_weight_queue.sv
// Error delay and weight beat queue in one register file
// ============================================================

module sic_weight_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_raw_n,
  input  logic         test_en,

  input  logic         error_valid,
  input  logic [63:0]  error,
  input  logic         error_read,
  output logic [63:0]  error_delayed,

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

  // Words 0 to 2*BEATS-1 hold the beats as low and high halves, and the next
  // four words a ring of errors. At most two errors wait at a time, between
  // the error pass and the gain.
  localparam int BEATS = sic_pkg::OUT_FIFO_BEATS;
  localparam logic [5:0] ERROR_BASE = 6'(2 * BEATS);

  // Entry pointers count beats modulo BEATS, with one wrap bit on top.
  function automatic logic [5:0] next_entry(input logic [5:0] entry);
    if (entry[4:0] == 5'(BEATS - 1)) begin
      return {!entry[5], 5'd0};
    end
    return entry + 6'd1;
  endfunction

  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_data;
  logic        read_enable;
  logic [5:0]  read_address;
  logic [63:0] read_data;

  sic_sram_2p_64x64 u_sram (
    .clk           (clk),
    .test_en       (test_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // ------------------------------------------------------------
  // Write port
  // ------------------------------------------------------------

  // A beat is written as its low half in the push cycle and its high half in
  // the next. An error waits for a cycle that no beat uses, at most two.
  logic [5:0]  write_entry_q;
  logic        high_pending_q;
  logic [63:0] high_hold_q;
  logic        error_pending_q;
  logic [1:0]  error_write_q;
  logic        error_write;
  logic [7:0]  group_context_q [BEATS/4];

  assign error_write = error_pending_q && !push && !high_pending_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_entry_q   <= 6'd0;
      high_pending_q  <= 1'b0;
      error_pending_q <= 1'b0;
      error_write_q   <= 2'd0;
    end else begin
      high_pending_q <= push;
      if (high_pending_q) begin
        write_entry_q <= next_entry(write_entry_q);
      end
      if (error_valid) begin
        error_pending_q <= 1'b1;
      end else if (error_write) begin
        error_pending_q <= 1'b0;
      end
      if (error_write) begin
        error_write_q <= error_write_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      high_hold_q <= push_beat[127:64];
    end
    if (push && (write_entry_q[1:0] == 2'd0)) begin
      group_context_q[write_entry_q[4:2]] <= push_context;
    end
  end

  always_comb begin
    write_enable = push || high_pending_q || error_write;
    if (push) begin
      write_address = {write_entry_q[4:0], 1'b0};
      write_data    = push_beat[63:0];
    end else if (high_pending_q) begin
      write_address = {write_entry_q[4:0], 1'b1};
      write_data    = high_hold_q;
    end else begin
      write_address = ERROR_BASE + 6'(error_write_q);
      write_data    = error;
    end
  end

  // ------------------------------------------------------------
  // Read port
  // ------------------------------------------------------------

  // The gain's error read has the port first. A beat is read low half, then
  // high half, and moves to the output register with the high half straight
  // from the read data, which holds until the next read.
  typedef enum logic [1:0] {
    READ_IDLE = 2'd0,
    READ_LOW  = 2'd1,
    READ_HIGH = 2'd2,
    READ_WAIT = 2'd3
  } read_phase_t;

  read_phase_t read_phase_q;
  logic [5:0]  read_entry_q;
  logic [1:0]  error_read_q;
  logic        error_fresh_q;
  logic [63:0] error_hold_q;
  logic [63:0] low_hold_q;
  logic        empty;
  logic        issue_low;
  logic        issue_high;
  logic        out_valid_q;
  logic        out_free;
  logic        taken;
  logic        load_out;

  assign empty      = (write_entry_q == read_entry_q);
  assign issue_low  = (read_phase_q == READ_IDLE) && !empty && !error_read;
  assign issue_high = ((read_phase_q == READ_LOW) || (read_phase_q == READ_WAIT)) && !error_read;
  assign load_out   = (read_phase_q == READ_HIGH) && out_free;

  always_comb begin
    read_enable = error_read || issue_low || issue_high;
    if (error_read) begin
      read_address = ERROR_BASE + 6'(error_read_q);
    end else begin
      read_address = {read_entry_q[4:0], issue_high};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_phase_q  <= READ_IDLE;
      read_entry_q  <= 6'd0;
      error_read_q  <= 2'd0;
      error_fresh_q <= 1'b0;
    end else begin
      error_fresh_q <= error_read;
      if (error_read) begin
        error_read_q <= error_read_q + 2'd1;
      end
      if (load_out) begin
        read_entry_q <= next_entry(read_entry_q);
      end
      case (read_phase_q)
        READ_IDLE: begin
          if (issue_low) begin
            read_phase_q <= READ_LOW;
          end
        end
        READ_LOW, READ_WAIT: begin
          if (issue_high) begin
            read_phase_q <= READ_HIGH;
          end else begin
            read_phase_q <= READ_WAIT;
          end
        end
        default: begin
          if (load_out) begin
            read_phase_q <= READ_IDLE;
          end else if (error_read) begin
            read_phase_q <= READ_WAIT;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (read_phase_q == READ_LOW) begin
      low_hold_q <= read_data;
    end
    if (error_fresh_q) begin
      error_hold_q <= read_data;
    end
  end

  // The update pass reads the error from G+1 to G+8, and beat reads may
  // replace the read data from G+2 on.
  assign error_delayed = error_fresh_q ? read_data : error_hold_q;

  // ------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------

  logic [127:0] out_data_q;
  logic [9:0]   out_user_q;
  logic         out_last_q;

  // The port's ready is registered with the handshake and no enable, so the
  // input pin drives one flop. A beat taken at an edge is known from the next
  // cycle on: valid is held low in that cycle, and the register is free again.
  // A beat needs three cycles of reads, so this costs no throughput.
  logic taken_q;

  // Valid is cut by the raw reset so no beat is handed over during a reset.
  assign m_wgt_tvalid = out_valid_q && !taken_q && rst_n && rst_raw_n;
  assign taken        = m_wgt_tvalid && m_wgt_tready;
  assign out_free     = !out_valid_q || taken_q;

  always_ff @(posedge clk) begin
    taken_q <= taken;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_last_q  <= 1'b0;
    end else begin
      out_valid_q <= load_out || (out_valid_q && !taken_q);
      if (load_out) begin
        out_last_q <= (read_entry_q[1:0] == 2'd3);
      end
    end
  end

  assign beat_taken = taken_q;

  always_ff @(posedge clk) begin
    if (load_out) begin
      out_data_q <= {read_data, low_hold_q};
      out_user_q <= {group_context_q[read_entry_q[4:2]], read_entry_q[1:0]};
    end
  end

  assign m_wgt_tdata = out_data_q;
  assign m_wgt_tuser = out_user_q;
  assign m_wgt_tlast = out_last_q;

endmodule
