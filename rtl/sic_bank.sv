// ============================================================
// sic_bank.sv
// Matrix bank partition
// ============================================================

module sic_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [0:0]   scan_in,
  output logic [0:0]   scan_out,

  // Straps
  input  logic [1:0]   bank_id,
  input  logic         far,

  // Issue bus from the centre
  input  logic         iss_in_valid,
  input  logic [1:0]   iss_in_op,
  input  logic [1:0]   iss_in_bank,
  input  logic [5:0]   iss_in_bctx,
  input  logic         iss_in_fresh,
  input  logic [15:0]  iss_in_lambda,
  input  logic [15:0]  iss_in_pinit,
  input  logic [3:0]   iss_in_symbol,
  input  logic [2:0]   iss_in_pair,
  input  logic [255:0] iss_in_x,

  // Issue bus to the outer bank
  output logic         iss_out_valid,
  output logic [1:0]   iss_out_op,
  output logic [1:0]   iss_out_bank,
  output logic [5:0]   iss_out_bctx,
  output logic         iss_out_fresh,
  output logic [15:0]  iss_out_lambda,
  output logic [15:0]  iss_out_pinit,
  output logic [3:0]   iss_out_symbol,
  output logic [2:0]   iss_out_pair,
  output logic [255:0] iss_out_x,

  // Return bus from the outer bank
  input  logic         ret_in_valid,
  input  logic [1:0]   ret_in_op,
  input  logic [7:0]   ret_in_ctx,
  input  logic         ret_in_fresh,
  input  logic [1:0]   ret_in_beat,
  input  logic [287:0] ret_in_data,

  // Return bus to the weight engine
  output logic         ret_out_valid,
  output logic [1:0]   ret_out_op,
  output logic [7:0]   ret_out_ctx,
  output logic         ret_out_fresh,
  output logic [1:0]   ret_out_beat,
  output logic [287:0] ret_out_data
);

  localparam logic [1:0] OP_UPDATE = 2'd0;
  localparam logic [1:0] OP_READ_P = 2'd1;

  assign scan_out = 1'b0;

  logic test_en;

  assign test_en = test_mode | scan_en;

  // ------------------------------------------------------------
  // Boundary reset
  // ------------------------------------------------------------

  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // ------------------------------------------------------------
  // Strap registers
  // ------------------------------------------------------------

  // The straps are static, but their ports carry the bus input budget,
  // which the start and SRAM address paths cannot afford.
  logic [1:0] bank_id_q;
  logic       far_q;

  always_ff @(posedge clk) begin
    bank_id_q <= bank_id;
    far_q     <= far;
  end

  // ------------------------------------------------------------
  // Issue input register
  // ------------------------------------------------------------

  logic         issue_valid_q;
  logic [1:0]   issue_op_q;
  logic [1:0]   issue_bank_q;
  logic [5:0]   issue_bctx_q;
  logic         issue_fresh_q;
  logic [15:0]  issue_lambda_q;
  logic [15:0]  issue_pinit_q;
  logic [3:0]   issue_symbol_q;
  logic [2:0]   issue_pair_q;
  logic [255:0] issue_x_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= iss_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_op_q     <= iss_in_op;
    issue_bank_q   <= iss_in_bank;
    issue_bctx_q   <= iss_in_bctx;
    issue_fresh_q  <= iss_in_fresh;
    issue_lambda_q <= iss_in_lambda;
    issue_pinit_q  <= iss_in_pinit;
    issue_symbol_q <= iss_in_symbol;
    issue_pair_q   <= iss_in_pair;
    issue_x_q      <= iss_in_x;
  end

  // ------------------------------------------------------------
  // Issue forward register
  // ------------------------------------------------------------

  // Loaded from the ports beside the input register, not behind it, so the
  // outer bank's input register holds an operation at T+2 like the near
  // bank's delayed start.
  logic forward_clk;

  sic_clock_gate u_forward_gate (
    .clk     (clk),
    .en      (iss_in_valid),
    .test_en (test_en),
    .gclk    (forward_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      iss_out_valid <= 1'b0;
    end else begin
      iss_out_valid <= iss_in_valid;
    end
  end

  always_ff @(posedge forward_clk) begin
    iss_out_op     <= iss_in_op;
    iss_out_bank   <= iss_in_bank;
    iss_out_bctx   <= iss_in_bctx;
    iss_out_fresh  <= iss_in_fresh;
    iss_out_lambda <= iss_in_lambda;
    iss_out_pinit  <= iss_in_pinit;
    iss_out_symbol <= iss_in_symbol;
    iss_out_pair   <= iss_in_pair;
    iss_out_x      <= iss_in_x;
  end

  // ------------------------------------------------------------
  // Own operations
  // ------------------------------------------------------------

  logic own;

  assign own = issue_valid_q && (issue_bank_q == bank_id_q) && ((issue_op_q == OP_UPDATE) || (issue_op_q == OP_READ_P));

  // The operation register is loaded at the input register's cycle in
  // both banks; a near bank starts two cycles later, and the top never
  // issues to a bank before its previous operation is done with the fields.
  logic         operation_clk;
  logic         operation_read_q;
  logic [5:0]   operation_bctx_q;
  logic         operation_fresh_q;
  logic [15:0]  operation_lambda_q;
  logic [15:0]  operation_pinit_q;
  logic [3:0]   operation_symbol_q;
  logic [2:0]   operation_pair_q;
  logic [255:0] operation_x_q;

  sic_clock_gate u_operation_gate (
    .clk     (clk),
    .en      (own),
    .test_en (test_en),
    .gclk    (operation_clk)
  );

  always_ff @(posedge operation_clk) begin
    operation_read_q   <= (issue_op_q == OP_READ_P);
    operation_bctx_q   <= issue_bctx_q;
    operation_fresh_q  <= issue_fresh_q;
    operation_lambda_q <= issue_lambda_q;
    operation_pinit_q  <= issue_pinit_q;
    operation_symbol_q <= issue_symbol_q;
    operation_pair_q   <= issue_pair_q;
    operation_x_q      <= issue_x_q;
  end

  // Near bank start delay
  logic [1:0] delay_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      delay_q <= 2'b00;
    end else begin
      delay_q <= {delay_q[0], own && !far_q};
    end
  end

  logic       start;
  logic       start_read;
  logic [5:0] start_bctx;
  logic       start_fresh;

  always_comb begin
    if (far_q) begin
      start       = own;
      start_read  = (issue_op_q == OP_READ_P);
      start_bctx  = issue_bctx_q;
      start_fresh = issue_fresh_q;
    end else begin
      start       = delay_q[1];
      start_read  = operation_read_q;
      start_bctx  = operation_bctx_q;
      start_fresh = operation_fresh_q;
    end
  end

  // ------------------------------------------------------------
  // Engine
  // ------------------------------------------------------------

  logic         result_valid;
  logic [1:0]   result_op;
  logic [7:0]   result_ctx;
  logic         result_fresh;
  logic [1:0]   result_beat;
  logic [287:0] result_data;

  sic_bank_engine u_engine (
    .clk          (clk),
    .rst_n        (reset_n_q),
    .test_en      (test_en),
    .bank_id      (bank_id_q),
    .start        (start),
    .start_read   (start_read),
    .start_bctx   (start_bctx),
    .start_fresh  (start_fresh),
    .op_bctx      (operation_bctx_q),
    .op_fresh     (operation_fresh_q),
    .op_lambda    (operation_lambda_q),
    .op_pinit     (operation_pinit_q),
    .op_symbol    (operation_symbol_q),
    .op_pair      (operation_pair_q),
    .op_x         (operation_x_q),
    .result_valid (result_valid),
    .result_op    (result_op),
    .result_ctx   (result_ctx),
    .result_fresh (result_fresh),
    .result_beat  (result_beat),
    .result_data  (result_data)
  );

  // ------------------------------------------------------------
  // Return output register
  // ------------------------------------------------------------

  logic return_clk;

  sic_clock_gate u_return_gate (
    .clk     (clk),
    .en      (result_valid | ret_in_valid),
    .test_en (test_en),
    .gclk    (return_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      ret_out_valid <= 1'b0;
    end else begin
      ret_out_valid <= result_valid | ret_in_valid;
    end
  end

  always_ff @(posedge return_clk) begin
    if (result_valid) begin
      ret_out_op    <= result_op;
      ret_out_ctx   <= result_ctx;
      ret_out_fresh <= result_fresh;
      ret_out_beat  <= result_beat;
      ret_out_data  <= result_data;
    end else begin
      ret_out_op    <= ret_in_op;
      ret_out_ctx   <= ret_in_ctx;
      ret_out_fresh <= ret_in_fresh;
      ret_out_beat  <= ret_in_beat;
      ret_out_data  <= ret_in_data;
    end
  end

endmodule
