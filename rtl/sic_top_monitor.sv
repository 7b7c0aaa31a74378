// ============================================================
// sic_top_monitor.sv
// Issue-to-gain latency monitor per bank
// ============================================================

module sic_top_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue_update,
  input  logic [1:0]  issue_bank,
  input  logic        gain_seen,
  input  logic [1:0]  gain_bank,
  input  logic        clear,
  output logic [31:0] rt_bank0,
  output logic [31:0] rt_bank1,
  output logic [31:0] rt_bank2,
  output logic [31:0] rt_bank3
);

  logic [7:0]  count_q [4];
  logic [3:0]  flight_q;
  logic        sample_valid_q;
  logic [1:0]  sample_bank_q;
  logic [7:0]  sample_q;
  logic [7:0]  shortest_q [4];
  logic [7:0]  longest_q [4];
  logic [3:0]  seen_q;
  logic [31:0] rt_value [4];

  // ------------------------------------------------------------
  // Local reset
  // ------------------------------------------------------------

  // A local copy of the synchronized core reset splits its tree.
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // ------------------------------------------------------------
  // Latency counters
  // ------------------------------------------------------------

  // A counter starts at 0 in the cycle after the issue, so in the cycle of
  // gain_seen it holds the issue-to-gain-register latency.
  for (genvar b = 0; b < 4; b++) begin : g_count
    always_ff @(posedge clk) begin
      if (!reset_n_q) begin
        flight_q[b] <= 1'b0;
      end else if (issue_update & (issue_bank == 2'(b))) begin
        flight_q[b] <= 1'b1;
      end else if (gain_seen & (gain_bank == 2'(b))) begin
        flight_q[b] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (issue_update & (issue_bank == 2'(b))) begin
        count_q[b] <= 8'h00;
      end else if (count_q[b] != 8'hFF) begin
        count_q[b] <= count_q[b] + 8'h01;
      end
    end
  end

  // ------------------------------------------------------------
  // Sample
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      sample_valid_q <= 1'b0;
    end else begin
      sample_valid_q <= gain_seen & flight_q[gain_bank];
    end
  end

  always_ff @(posedge clk) begin
    sample_bank_q <= gain_bank;
    sample_q      <= count_q[gain_bank];
  end

  // ------------------------------------------------------------
  // Shortest and longest since clear
  // ------------------------------------------------------------

  for (genvar b = 0; b < 4; b++) begin : g_range
    always_ff @(posedge clk) begin
      if (!reset_n_q || clear) begin
        shortest_q[b] <= 8'h00;
        longest_q[b]  <= 8'h00;
        seen_q[b]     <= 1'b0;
      end else if (sample_valid_q & (sample_bank_q == 2'(b))) begin
        seen_q[b] <= 1'b1;
        if (!seen_q[b] || (sample_q < shortest_q[b])) begin
          shortest_q[b] <= sample_q;
        end
        if (!seen_q[b] || (sample_q > longest_q[b])) begin
          longest_q[b] <= sample_q;
        end
      end
    end

    assign rt_value[b] = {seen_q[b], 15'h0, longest_q[b], shortest_q[b]};
  end

  assign rt_bank0 = rt_value[0];
  assign rt_bank1 = rt_value[1];
  assign rt_bank2 = rt_value[2];
  assign rt_bank3 = rt_value[3];

endmodule
