// ============================================================
// sic_tb_script.svh
// Case record interpreter
// ============================================================

  // ------------------------------------------------------------
  // APB ownership
  // ------------------------------------------------------------

  // The case script and the bench's own accesses in traffic share the master.
  logic apb_owned = 1'b0;

  task automatic apb_acquire();
    while (apb_owned)
      @(posedge pclk);
    apb_owned = 1'b1;
  endtask

  task automatic apb_release();
    apb_owned = 1'b0;
  endtask

  // ------------------------------------------------------------
  // Interpreter state
  // ------------------------------------------------------------

  logic script_abort     = 1'b0;
  logic script_running   = 1'b0;
  logic script_barrier   = 1'b0;
  logic preamble_replace = 1'b0;
  int   script_record    = 0;
  int   poll_limit       = 2000;

  // Out-of-subband pair with TLAST, standing in for the case preamble when
  // the block already dropped up to a TLAST after a reset.
  localparam int STAND_IN_REG = IN_RECORDS;
  localparam int STAND_IN_OBS = IN_RECORDS + 1;
  localparam int CHECK_BASE   = IN_RECORDS + 2;
  localparam int CHECK_ITEMS  = 24;

  function automatic void build_stand_in();
    in_rec[STAND_IN_REG] = {KIND_REG, 6'd0, 1'b1, 4'd15, 1'b0, 9'd511, 3'd0, 256'd0};
    in_rec[STAND_IN_OBS] = {KIND_OBS, 6'd0, 1'b1, 4'd15, 1'b0, 9'd511, 3'd0, 256'd0};
  endfunction

  // First stream record after the preamble pair
  function automatic int data_start();
    logic reg_done;
    logic obs_done;

    reg_done = 1'b0;
    obs_done = 1'b0;
    for (int r = 0; r < in_end; r++) begin
      if ((kind_of(r) == KIND_REG || kind_of(r) == KIND_OBS) && reg_done && obs_done)
        return r;
      if (kind_of(r) == KIND_REG && in_rec[r][273])
        reg_done = 1'b1;
      if (kind_of(r) == KIND_OBS && in_rec[r][273])
        obs_done = 1'b1;
    end
    return in_end;
  endfunction

  // ------------------------------------------------------------
  // Barriers
  // ------------------------------------------------------------

  task automatic wait_sources_idle();
    while (!sources_idle() && !script_abort)
      @(posedge clk);
  endtask

  task automatic check_response(input int record, input logic [31:0] rdata, input logic slverr,
                                input logic [31:0] mask);
    logic [159:0] expected;
    string        operation;

    operation = (kind_of(record) == KIND_WRITE) ? "write" : "read";
    expected  = exp_rec[resp_record[resp_of[record]]];
    if (slverr != expected[32] || (rdata & mask) != (expected[31:0] & mask))
      fail($sformatf("case %s record %0d: %s 0x%03h gave data 0x%08h PSLVERR %0d, expected 0x%08h PSLVERR %0d (mask 0x%08h)",
                     case_name, record, operation, address_of(record), rdata, slverr, expected[31:0],
                     expected[32], mask));
  endtask

  task automatic run_barrier(input int record);
    logic [31:0] rdata;
    logic        slverr;
    int          polls;

    wait_sources_idle();
    if (script_abort)
      return;
    script_barrier = 1'b1;

    case (kind_of(record))
      KIND_WRITE: begin
        apb_acquire();
        apb_transfer(1'b1, address_of(record), in_rec[record][31:0], rdata, slverr);
        apb_release();
        check_response(record, rdata, slverr, 32'h0);
      end

      KIND_READ: begin
        apb_acquire();
        apb_transfer(1'b0, address_of(record), '0, rdata, slverr);
        apb_release();
        check_response(record, rdata, slverr, in_rec[record][31:0]);
      end

      KIND_POLL: begin
        polls = 0;
        forever begin
          apb_acquire();
          apb_transfer(1'b0, address_of(record), '0, rdata, slverr);
          apb_release();
          if ((rdata & in_rec[record][31:0]) == in_rec[record][63:32])
            break;
          polls++;
          if (polls > poll_limit) begin
            fail($sformatf("case %s record %0d: poll of 0x%03h never matched (last 0x%08h)", case_name,
                           record, address_of(record), rdata));
            break;
          end
        end
      end

      KIND_WAIT: begin
        while (beat_position < int'(in_rec[record][31:0]) && !script_abort)
          @(posedge clk);
        repeat (int'(in_rec[record][63:32])) @(posedge clk);
      end

      KIND_RESET: begin
        @(negedge clk);
        rst_n = 1'b0;
        repeat (int'(in_rec[record][31:0])) @(negedge clk);
        rst_n = 1'b1;
        repeat (int'(in_rec[record][63:32])) @(posedge clk);
      end

      default: fail($sformatf("case %s record %0d: kind %0d is no barrier", case_name, record, kind_of(record)));
    endcase

    script_barrier = 1'b0;
  endtask

  // ------------------------------------------------------------
  // Script
  // ------------------------------------------------------------

  // Runs records first up to last - 1; stream records queue at once, barriers wait.
  task automatic run_script(input int first, input int last);
    logic reg_replaced;
    logic obs_replaced;

    script_running = 1'b1;
    reg_replaced   = !preamble_replace;
    obs_replaced   = !preamble_replace;
    build_stand_in();

    for (int r = first; r < last && !script_abort; r++) begin
      script_record = r;
      case (kind_of(r))
        KIND_REG: begin
          if (!reg_replaced && in_rec[r][273]) begin
            reg_queue.push_back(STAND_IN_REG);
            reg_replaced = 1'b1;
          end else begin
            reg_queue.push_back(r);
          end
        end

        KIND_OBS: begin
          if (!obs_replaced && in_rec[r][273]) begin
            obs_queue.push_back(STAND_IN_OBS);
            obs_replaced = 1'b1;
          end else begin
            obs_queue.push_back(r);
          end
        end

        KIND_END: wait_sources_idle();

        default: run_barrier(r);
      endcase
    end

    script_running = 1'b0;
  endtask

  // Runs a whole case and checks that every beat came out.
  task automatic run_case();
    beat_position = 0;
    beat_limit    = beat_total;
    run_script(0, in_end + 1);
    if (!script_abort) begin
      repeat (200) @(posedge clk);
      if (beat_position != beat_total)
        fail($sformatf("case %s: %0d of %0d beats seen", case_name, beat_position, beat_total));
      $display("case %s done: %0d beats, %0d responses checked", case_name, beat_position, resp_total);
    end
  endtask
