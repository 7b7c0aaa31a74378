// ============================================================
// sic_top_apb.sv
// APB slave and pclk half of the crossing
// ============================================================

module sic_top_apb (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        apb_core_run,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request_toggle,
  output logic [11:0] request_addr,
  output logic [24:0] request_wdata,
  output logic        request_write,
  input  logic        ack_toggle,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  logic        request_q;
  logic        pending_q;
  logic        ready_q;
  logic        error_q;
  logic [31:0] rdata_q;
  logic [11:0] addr_q;
  logic [24:0] wdata_q;
  logic        write_q;
  logic        ack_sync;
  logic        start;
  logic        done;

  sic_sync u_ack_sync (
    .clk (pclk),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  // A transfer starts on PSEL alone, so that one whose setup phase fell in
  // the last synchronized cycles of presetn is still served.
  assign start = apb_psel & ~pending_q & ~ready_q;
  assign done  = pending_q & (ack_sync == request_q);

  // ------------------------------------------------------------
  // Request and response
  // ------------------------------------------------------------

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      request_q <= 1'b0;
      pending_q <= 1'b0;
      ready_q   <= 1'b0;
      error_q   <= 1'b0;
      rdata_q   <= 32'h0;
    end else if (!apb_core_run) begin
      // Core in reset: every transfer completes at once with an error.
      request_q <= 1'b0;
      pending_q <= 1'b0;
      ready_q   <= apb_psel & ~ready_q;
      error_q   <= apb_psel & ~ready_q;
      rdata_q   <= 32'h0;
    end else begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
      if (start) begin
        request_q <= ~request_q;
        pending_q <= 1'b1;
      end
      if (done) begin
        pending_q <= 1'b0;
        ready_q   <= 1'b1;
        error_q   <= response_error;
        rdata_q   <= response_data;
      end
    end
  end

  // ------------------------------------------------------------
  // Held request fields
  // ------------------------------------------------------------

  always_ff @(posedge pclk) begin
    if (start) begin
      addr_q  <= apb_paddr;
      wdata_q <= apb_pwdata[24:0];
      write_q <= apb_pwrite;
    end
  end

  assign request_toggle = request_q;
  assign request_addr   = addr_q;
  assign request_wdata  = wdata_q;
  assign request_write  = write_q;

  assign apb_pready  = ready_q;
  assign apb_pslverr = error_q;
  assign apb_prdata  = rdata_q;

endmodule
