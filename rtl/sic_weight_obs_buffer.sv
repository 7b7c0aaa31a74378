// ============================================================
// sic_weight_obs_buffer.sv
// Observation port register and two-entry buffer
// ============================================================

module sic_weight_obs_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_raw_n,

  input  logic        s_obs_tvalid,
  output logic        s_obs_tready,
  input  logic [63:0] s_obs_tdata,
  input  logic [16:0] s_obs_tuser,
  input  logic        s_obs_tlast,

  input  logic        pop,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic [16:0] head_tag,
  output logic        head_last
);

  logic        head_valid_q;
  logic [63:0] head_data_q;
  logic [16:0] head_tag_q;
  logic        head_last_q;

  logic        next_valid_q;
  logic [63:0] next_data_q;
  logic [16:0] next_tag_q;
  logic        next_last_q;

  logic        in_valid_q;
  logic [63:0] in_data_q;
  logic [16:0] in_tag_q;
  logic        in_last_q;
  logic        ready_q;

  logic        push;
  logic        load_head;
  logic        load_next;
  logic        head_from_next;
  logic [1:0]  count_next;

  // ------------------------------------------------------------
  // Port register
  // ------------------------------------------------------------

  // The stream is registered at the port with no enable, so each input pin
  // drives one flop, and ready comes from a flop. An item accepted at an edge
  // enters the entries at the next. Ready is raised only while the entries
  // left after this edge, with the item that may be accepted at it, fill at
  // most one: the port register, the entries and ready together never hold
  // more than two items, so no accepted item finds both entries full.
  // Ready is cut by the raw reset so no item is accepted while the core resets.
  assign s_obs_tready = ready_q && rst_n && rst_raw_n;

  always_ff @(posedge clk) begin
    in_valid_q <= s_obs_tvalid && s_obs_tready;
    in_data_q  <= s_obs_tdata;
    in_tag_q   <= s_obs_tuser;
    in_last_q  <= s_obs_tlast;
  end

  assign push = in_valid_q;

  // ------------------------------------------------------------
  // Entry moves
  // ------------------------------------------------------------

  assign head_from_next = pop && next_valid_q;
  assign load_head      = head_from_next || (push && (pop || !head_valid_q));
  assign load_next      = push && head_valid_q && (next_valid_q == pop);
  assign count_next     = 2'(load_head || (head_valid_q && !pop)) +
                          2'(load_next || (next_valid_q && !pop));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_last_q  <= 1'b0;
      next_valid_q <= 1'b0;
      ready_q      <= 1'b0;
    end else begin
      head_valid_q <= load_head || (head_valid_q && !pop);
      next_valid_q <= load_next || (next_valid_q && !pop);
      ready_q      <= (count_next + 2'(ready_q)) <= 2'd1;
      if (load_head) begin
        head_last_q <= head_from_next ? next_last_q : in_last_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_head) begin
      head_data_q <= head_from_next ? next_data_q : in_data_q;
      head_tag_q  <= head_from_next ? next_tag_q  : in_tag_q;
    end
  end

  always_ff @(posedge clk) begin
    if (load_next) begin
      next_data_q <= in_data_q;
      next_tag_q  <= in_tag_q;
      next_last_q <= in_last_q;
    end
  end

  assign head_valid = head_valid_q;
  assign head_data  = head_data_q;
  assign head_tag   = head_tag_q;
  assign head_last  = head_last_q;

endmodule
