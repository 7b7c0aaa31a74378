// ============================================================
// sic_tb_tests.svh
// Test sequences of the top-level testbench
// ============================================================

  // ------------------------------------------------------------
  // Start-up
  // ------------------------------------------------------------

  // Waits until APB transfers no longer end in the error of a core in reset.
  task automatic wait_core_ready();
    logic [31:0] rdata;
    logic        slverr;

    for (int attempt = 0; attempt < 32; attempt++) begin
      apb_transfer(1'b0, ADDR_ID, '0, rdata, slverr);
      if (!slverr) begin
        if (rdata != ID_VALUE)
          fail($sformatf("ID reads 0x%08h", rdata));
        return;
      end
      if (rdata != 0)
        fail($sformatf("transfer during core reset gave data 0x%08h", rdata));
    end
    fail("APB still answers PSLVERR long after core reset release");
  endtask

  // Both resets from time zero, released off every clock edge
  task automatic start_up();
    #(97.3);
    presetn = 1'b1;

    // Idle read data after the APB reset
    repeat (2) @(posedge pclk);
    if (apb_prdata !== 32'h0)
      fail($sformatf("apb_prdata is 0x%08h after reset, before any transfer", apb_prdata));
    #(11.1);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    wait_core_ready();
  endtask

  // Both resets again, so that a further case starts from the state in which
  // the first one started.
  task automatic start_next_case(input string name);
    @(negedge pclk);
    rst_n   = 1'b0;
    presetn = 1'b0;
    load_case(name);
    start_up();
  endtask

  task automatic expect_quiet(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // ------------------------------------------------------------
  // Readout window
  // ------------------------------------------------------------

  function automatic logic [1023:0] initial_p_packed(input logic [15:0] pinit);
    logic [1023:0] packed_p;
    int            bit_position;

    packed_p     = '0;
    bit_position = 0;
    for (int i = 0; i < 8; i++) begin
      for (int j = i; j < 8; j++) begin
        if (i == j) begin
          packed_p[bit_position +: 16] = pinit;
          bit_position += 16;
        end else begin
          bit_position += 32;
        end
      end
    end
    return packed_p;
  endfunction

  // Beats seen while the last readout request was served
  int readout_beats = 0;

  // One readout with the APB held for its whole sequence
  task automatic readout(input int context_id, input logic weights, output logic [1023:0] snapshot);
    logic [31:0] status;
    logic [31:0] word;
    int          polls;
    int          beats_at_request;

    apb_acquire();
    beats_at_request = beat_position;
    apb_write(ADDR_READOUT, {23'd0, weights, context_id[7:0]});
    polls = 0;
    forever begin
      apb_read(ADDR_STATUS, status);
      if (status[3] && !status[2])
        break;
      polls++;
      if (polls > 200) begin
        fail($sformatf("readout of ctx %0d never completed (STATUS 0x%08h)", context_id, status));
        break;
      end
    end
    readout_beats = beat_position - beats_at_request;
    apb_expect(ADDR_READOUT, 32'h1FF, {23'd0, weights, context_id[7:0]}, "READOUT read-back");
    snapshot = '0;
    for (int k = 0; k < 32; k++) begin
      apb_read(ADDR_READ_DATA + 12'(4 * k), word);
      snapshot[32 * k +: 32] = word;
    end
    apb_release();
    if (weights && snapshot[1023:512] != '0)
      fail($sformatf("w readout of ctx %0d: words 16 to 31 not zero", context_id));
  endtask

  task automatic check_readout(input int context_id, input logic weights, input logic [1023:0] expected,
                               input string what);
    logic [1023:0] snapshot;

    readout(context_id, weights, snapshot);
    if (snapshot != expected)
      fail($sformatf("%s: %s readout of ctx %0d\n  read     %h\n  expected %h", what, weights ? "w" : "P",
                     context_id, snapshot, expected));
  endtask

  // ------------------------------------------------------------
  // Round-trip monitor
  // ------------------------------------------------------------

  int rt_shortest [BANKS];
  int rt_longest  [BANKS];
  bit rt_seen     [BANKS];

  task automatic read_round_trips();
    logic [31:0] value;

    for (int b = 0; b < BANKS; b++) begin
      apb_read(ADDR_RT_BANK + 12'(4 * b), value);
      rt_shortest[b] = int'(value[7:0]);
      rt_longest[b]  = int'(value[15:8]);
      rt_seen[b]     = value[31];
      $display("round trip bank %0d: shortest %0d longest %0d seen %0d", b, rt_shortest[b], rt_longest[b],
               rt_seen[b]);
      if (!rt_seen[b])
        fail($sformatf("round-trip monitor of bank %0d saw no update", b));
    end
  endtask

  task automatic expect_round_trips_clear(input string what);
    for (int b = 0; b < BANKS; b++)
      apb_expect(ADDR_RT_BANK + 12'(4 * b), 32'h8000_FFFF, 32'h0, what);
  endtask

  // ------------------------------------------------------------
  // Port timing figures
  // ------------------------------------------------------------

  // Mean spacing of first beats per bank, worst bank, rounded up
  function automatic int worst_update_interval();
    int  worst;
    real mean;

    worst = 0;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_updates[b] > 1) begin
        mean = real'(bank_last[b] - bank_first[b]) / real'(bank_updates[b] - 1);
        $display("bank %0d: %0d updates, mean interval %0.2f cycles", b, bank_updates[b], mean);
        if (int'($ceil(mean)) > worst)
          worst = int'($ceil(mean));
      end
    end
    return worst;
  endfunction

  function automatic longint symbol_span();
    return last_beat_cycle - reg_taken_cycle[data_start()];
  endfunction

  // ------------------------------------------------------------
  // Register checks
  // ------------------------------------------------------------

  task automatic expect_error(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              input string what);
    logic [31:0] rdata;
    logic        slverr;

    apb_transfer(write, address, wdata, rdata, slverr);
    if (!slverr || (!write && rdata != 0))
      fail($sformatf("%s: %s 0x%03h gave data 0x%08h PSLVERR %0d", what, write ? "write" : "read", address,
                     rdata, slverr));
  endtask

  task automatic check_registers();
    apb_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    apb_expect(ADDR_STATUS, 32'h0000_000F, 32'h1, "STATUS after reset");
    apb_expect(ADDR_LAMBDA, 32'hFFFF_FFFF, LAMBDA_RESET, "LAMBDA reset");
    apb_expect(ADDR_P_INIT, 32'hFFFF_FFFF, P_INIT_RESET, "P_INIT reset");
    apb_expect(ADDR_SUBBAND0, 32'hFFFF_FFFF, SUBBAND_RESET, "SUBBAND0 reset");
    apb_expect(ADDR_SUBBAND1, 32'hFFFF_FFFF, SUBBAND_RESET, "SUBBAND1 reset");
    apb_expect(ADDR_READOUT, 32'hFFFF_FFFF, 32'h0, "READOUT reset");
    apb_expect(ADDR_ERR_COUNT, 32'hFFFF_FFFF, 32'h0, "ERR_COUNT reset");
    expect_round_trips_clear("RT_BANK after reset");

    // Sticky reset bit
    apb_write(ADDR_STATUS, 32'h0);
    apb_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS[0] after a write of zero");
    apb_write(ADDR_STATUS, 32'h1);
    apb_expect(ADDR_STATUS, 32'hF, 32'h0, "STATUS after W1C");

    // Rejected writes change nothing
    expect_error(1'b1, ADDR_LAMBDA, 32'h8000, "LAMBDA below 0x8001");
    expect_error(1'b1, ADDR_LAMBDA, 32'h0000, "LAMBDA zero");
    apb_expect(ADDR_LAMBDA, 32'hFFFF, LAMBDA_RESET, "LAMBDA after rejected writes");
    expect_error(1'b1, ADDR_P_INIT, 32'h0000, "P_INIT zero");
    expect_error(1'b1, ADDR_P_INIT, 32'd4096, "P_INIT 4096");
    apb_expect(ADDR_P_INIT, 32'hFFFF, P_INIT_RESET, "P_INIT after rejected writes");
    expect_error(1'b1, ADDR_SUBBAND0, {7'd0, 9'd200, 7'd0, 9'd72}, "SUBBAND0 of 129 RBs");
    apb_expect(ADDR_SUBBAND0, 32'h01FF_01FF, SUBBAND_RESET, "SUBBAND0 after rejected write");

    // Limits that are accepted
    apb_write(ADDR_LAMBDA, 32'h8001);
    apb_expect(ADDR_LAMBDA, 32'hFFFF, 32'h8001, "LAMBDA lowest");
    apb_write(ADDR_LAMBDA, 32'hFFFF);
    apb_expect(ADDR_LAMBDA, 32'hFFFF, 32'hFFFF, "LAMBDA highest");
    apb_write(ADDR_P_INIT, 32'd4095);
    apb_expect(ADDR_P_INIT, 32'hFFFF, 32'd4095, "P_INIT highest");
    apb_write(ADDR_P_INIT, 32'd1);
    apb_expect(ADDR_P_INIT, 32'hFFFF, 32'd1, "P_INIT lowest");
    apb_write(ADDR_SUBBAND1, {7'd0, 9'd199, 7'd0, 9'd72});
    apb_expect(ADDR_SUBBAND1, 32'h01FF_01FF, {7'd0, 9'd199, 7'd0, 9'd72}, "SUBBAND1 of 128 RBs");
    apb_write(ADDR_SUBBAND1, {7'd0, 9'd3, 7'd0, 9'd400});
    apb_expect(ADDR_SUBBAND1, 32'h01FF_01FF, {7'd0, 9'd3, 7'd0, 9'd400}, "SUBBAND1 empty");

    // Read-only, write-only and unmapped addresses
    expect_error(1'b1, ADDR_ID, 32'h0, "write to ID");
    expect_error(1'b1, ADDR_RT_BANK, 32'h0, "write to RT_BANK0");
    expect_error(1'b1, ADDR_READ_DATA + 12'h7C, 32'h0, "write to READ_DATA 31");
    expect_error(1'b0, ADDR_CTX_RESET, 32'h0, "read of CTX_RESET");
    expect_error(1'b0, ADDR_RT_CLEAR, 32'h0, "read of RT_CLEAR");
    expect_error(1'b0, 12'h028, 32'h0, "read of unmapped 0x028");
    expect_error(1'b0, 12'h040, 32'h0, "read of unmapped 0x040");
    expect_error(1'b0, 12'h100, 32'h0, "read of unmapped 0x100");
    expect_error(1'b0, 12'hFFC, 32'h0, "read of unmapped 0xFFC");
    expect_error(1'b1, 12'h02C, 32'hFFFF_FFFF, "write to unmapped 0x02C");
    expect_error(1'b0, ADDR_LAMBDA | 12'h2, 32'h0, "unaligned read");
    expect_error(1'b1, ADDR_LAMBDA | 12'h1, 32'h9999, "unaligned write");
    apb_expect(ADDR_LAMBDA, 32'hFFFF, 32'hFFFF, "LAMBDA after an unaligned write");
    apb_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");

    // Defaults again for the case
    apb_write(ADDR_LAMBDA, LAMBDA_RESET);
    apb_write(ADDR_P_INIT, P_INIT_RESET);
    apb_write(ADDR_SUBBAND1, SUBBAND_RESET);
  endtask

  // ------------------------------------------------------------
  // workload
  // ------------------------------------------------------------

  task automatic test_workload();
    int longest;
    int shortest;

    watchdog_cycles = 80000;
    load_case("workload");
    start_up();
    apb_write(ADDR_RT_CLEAR, 32'h0);
    clear_update_stats();
    run_case();

    $display("FIGURE update_interval_cycles %0d", worst_update_interval());
    $display("FIGURE symbol_cycles %0d", symbol_span());

    read_round_trips();
    longest  = 0;
    shortest = 255;
    for (int b = 0; b < BANKS; b++) begin
      if (rt_longest[b] > longest)
        longest = rt_longest[b];
      if (rt_shortest[b] < shortest)
        shortest = rt_shortest[b];
    end
    $display("FIGURE round_trip_cycles %0d", longest);
    $display("FIGURE round_trip_spread_cycles %0d", longest - shortest);
    for (int b = 0; b < BANKS; b++)
      $display("FIGURE round_trip_bank%0d_cycles %0d", b, rt_longest[b]);
  endtask

  // ------------------------------------------------------------
  // backpressure
  // ------------------------------------------------------------

  // The context-reset case again, under stalls on every stream
  task automatic test_backpressure();
    watchdog_cycles = 150000;
    load_case("ctx_reset");
    start_up();

    // Random gaps on both sources and random ready on the sink, with a long
    // sink stall in the middle and a change of the stall mix after it
    reg_gap_pct    = 30;
    obs_gap_pct    = 45;
    sink_ready_pct = 55;
    fork
      run_case();
      begin
        while (beat_position < beat_total / 3)
          @(posedge clk);
        sink_hold = 1'b1;
        repeat (500) @(posedge clk);
        sink_hold = 1'b0;
        while (beat_position < 2 * beat_total / 3)
          @(posedge clk);
        reg_gap_pct    = 75;
        obs_gap_pct    = 5;
        sink_ready_pct = 90;
      end
    join
  endtask

  // ------------------------------------------------------------
  // isolated
  // ------------------------------------------------------------

  // A + B: port offset from regressor handshake to first weight beat beyond the round trip
  localparam int PORT_OFFSET_EXTRA = 24;

  task automatic test_isolated();
    longint offset [BANKS];
    int     first;
    int     reg_record;
    int     obs_record;
    int     extra;

    watchdog_cycles = 60000;
    load_case("workload");
    start_up();

    // Ready without valid
    repeat (20) @(posedge clk);
    if (!s_reg_tready || !s_obs_tready)
      fail("idle block does not raise TREADY without TVALID");
    check_registers();
    apb_write(ADDR_RT_CLEAR, 32'h0);

    // Configuration and preamble of the workload case
    first = data_start();
    beat_position = 0;
    beat_limit    = 0;
    run_script(0, first);
    wait_sources_idle();

    // One update per bank, each on an idle block
    reg_record = first;
    obs_record = first;
    for (int u = 0; u < BANKS; u++) begin
      int bank;

      while (kind_of(reg_record) != KIND_REG)
        reg_record++;
      while (kind_of(obs_record) != KIND_OBS)
        obs_record++;
      repeat (300) @(posedge clk);
      @(negedge clk);
      beat_limit = 4 * (u + 1);
      reg_queue.push_back(reg_record);
      obs_queue.push_back(obs_record);
      while (beat_position < beat_limit && cycle < watchdog_cycles)
        @(posedge clk);
      bank = int'(exp_rec[beat_record[4 * u]][131:130]);
      offset[bank] = packet_first_beat[u] - reg_taken_cycle[reg_record];
      if (obs_taken_cycle[obs_record] != reg_taken_cycle[reg_record])
        fail("isolated regressor and observation were not taken in one cycle");
      $display("isolated update ctx %0d bank %0d: handshake %0d, first beat %0d, offset %0d cycles",
               packet_context(u), bank, reg_taken_cycle[reg_record], packet_first_beat[u], offset[bank]);
      reg_record++;
      obs_record++;
    end
    expect_quiet(300);

    read_round_trips();
    for (int b = 0; b < BANKS; b++) begin
      if (rt_shortest[b] != rt_longest[b])
        fail($sformatf("bank %0d: one update gave shortest %0d and longest %0d", b, rt_shortest[b],
                       rt_longest[b]));
      extra = int'(offset[b]) - rt_longest[b];
      $display("bank %0d: port offset %0d = round trip %0d + %0d", b, offset[b], rt_longest[b], extra);
      if (extra != PORT_OFFSET_EXTRA)
        fail($sformatf("bank %0d: port offset minus round trip is %0d, A + B is %0d", b, extra,
                       PORT_OFFSET_EXTRA));
    end
    $display("FIGURE isolated_offset_cycles %0d", offset[0]);

    apb_write(ADDR_RT_CLEAR, 32'h0);
    expect_round_trips_clear("RT_BANK after RT_CLEAR");

    reset_sweep(first, int'(offset[int'(exp_rec[beat_record[0]][131:130])]));
    pop_arrival_sweep(first);
  endtask

  // ------------------------------------------------------------
  // Core reset in each cycle of an isolated update
  // ------------------------------------------------------------

  // Gain input register to the first weight beat (B), A being 5
  localparam int GAIN_TO_BEAT = PORT_OFFSET_EXTRA - 5;

  // Sends a pair and returns after its handshake, at a falling edge.
  task automatic send_pair(input int reg_record, input int obs_record);
    longint reg_before;
    longint obs_before;

    reg_before = reg_taken;
    obs_before = obs_taken;
    reg_queue.push_back(reg_record);
    obs_queue.push_back(obs_record);
    while (reg_taken == reg_before || obs_taken == obs_before)
      @(negedge clk);
  endtask

  // The first data pair of the case is sent alone and cut by a core reset
  // that falls a given number of cycles after its handshake. After the
  // reset the configuration and preamble are sent again, and the first two
  // pairs then give the case's first two packets. The cycles swept are
  // those of the issue registers and of the gain and scale steps of the
  // weight engine. The second pair follows the first by a spacing that
  // changes with each reset.
  task automatic reset_sweep(input int first, input int port_offset);
    int reg_record [2];
    int obs_record [2];
    int gain;
    int delays [$];

    for (int p = 0; p < 2; p++) begin
      reg_record[p] = (p == 0) ? first : reg_record[0] + 1;
      obs_record[p] = (p == 0) ? first : obs_record[0] + 1;
      while (kind_of(reg_record[p]) != KIND_REG)
        reg_record[p]++;
      while (kind_of(obs_record[p]) != KIND_OBS)
        obs_record[p]++;
    end

    gain = port_offset - GAIN_TO_BEAT;
    for (int d = 1; d <= 8; d++)
      delays.push_back(d);
    for (int d = gain - 4; d <= gain + 12; d++)
      delays.push_back(d);

    foreach (delays[k]) begin
      // Pair cut by the reset, no beat may come out of it
      repeat (40) @(posedge clk);
      @(negedge clk);
      beat_limit = beat_position;
      send_pair(reg_record[0], obs_record[0]);
      repeat (delays[k]) @(posedge clk);
      #(0.25 * clk_period_ns);
      rst_n = 1'b0;
      #(RESET_NS);
      rst_n = 1'b1;
      wait_core_ready();

      // Configuration and preamble again, then the pair from the reset state
      run_script(0, first);
      wait_sources_idle();
      beat_position = 0;
      beat_limit    = 8;
      send_pair(reg_record[0], obs_record[0]);
      repeat (34 + k - 1) @(negedge clk);
      send_pair(reg_record[1], obs_record[1]);
      while (beat_position < 8 && cycle < watchdog_cycles)
        @(posedge clk);
    end
    expect_quiet(200);
    $display("core reset swept over %0d cycles of an isolated update (gain at handshake + %0d), pair spacing 34 to %0d",
             delays.size(), gain, 33 + delays.size());
  endtask

  // ------------------------------------------------------------
  // Observation arriving as the head observation leaves
  // ------------------------------------------------------------

  // Queues one record on one source and returns after its handshake, at a
  // falling edge.
  task automatic send_item(input logic observation, input int record);
    longint taken_before;

    taken_before = observation ? obs_taken : reg_taken;
    if (observation)
      obs_queue.push_back(record);
    else
      reg_queue.push_back(record);
    while ((observation ? obs_taken : reg_taken) == taken_before)
      @(negedge clk);
  endtask

  // The first observation waits alone in the buffer for its regressor, and the
  // second observation follows that regressor by a spacing that sweeps the
  // cycle in which the first leaves, so that one enters as the other leaves.
  // The lead keeps the regressor later than the issue spacing after the
  // preamble's drop, so the regressor sets the issue cycle, and two leads
  // give both parities of that cycle. A third pair shows an observation lost
  // or held twice, since it would meet a wrong tag.
  task automatic pop_arrival_sweep(input int first);
    int reg_record [3];
    int obs_record [3];
    int waited;

    for (int p = 0; p < 3; p++) begin
      reg_record[p] = (p == 0) ? first : reg_record[p - 1] + 1;
      obs_record[p] = (p == 0) ? first : obs_record[p - 1] + 1;
      while (kind_of(reg_record[p]) != KIND_REG)
        reg_record[p]++;
      while (kind_of(obs_record[p]) != KIND_OBS)
        obs_record[p]++;
    end

    for (int lead = 24; lead <= 25; lead++) begin
      for (int spacing = 0; spacing <= 11; spacing++) begin
        repeat (40) @(posedge clk);
        #(0.25 * clk_period_ns);
        rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
        wait_core_ready();

        run_script(0, first);
        wait_sources_idle();
        beat_position = 0;
        beat_limit    = 12;
        send_item(1'b1, obs_record[0]);
        repeat (lead) @(negedge clk);
        send_item(1'b0, reg_record[0]);
        repeat (spacing) @(negedge clk);
        send_item(1'b1, obs_record[1]);
        send_item(1'b0, reg_record[1]);
        send_pair(reg_record[2], obs_record[2]);

        waited = 0;
        while (beat_position < 12 && waited < 2000) begin
          @(posedge clk);
          waited++;
        end
        if (beat_position < 12)
          fail($sformatf("observation %0d cycles after the head's regressor (lead %0d): %0d of 12 beats",
                         spacing, lead, beat_position));
        apb_expect(ADDR_ERR_COUNT, 32'hFFFF, 32'h0, "ERR_COUNT after an observation that arrived at a pop");
      end
    end
    expect_quiet(200);
    $display("observation sent 0 to 11 cycles after the head's regressor, leads 24 and 25");
  endtask

  // ------------------------------------------------------------
  // Plain cases
  // ------------------------------------------------------------

  // The interleaved case follows, since sign-off takes twelve runs at most.
  task automatic test_ascending();
    watchdog_cycles = 200000;
    load_case("ascending");
    start_up();
    clear_update_stats();
    run_case();
    $display("FIGURE ascending_update_interval_cycles %0d", worst_update_interval());
    $display("FIGURE ascending_symbol_cycles %0d", symbol_span());
    check_interleaved(1'b0);
  endtask

  // The restart case follows, since x0_rank1 never drives s below 0.
  task automatic test_x0_rank1();
    watchdog_cycles = 200000;
    load_case("x0_rank1");
    start_up();
    run_case();
    start_next_case("restart");
    run_case();
  endtask

  task automatic test_leakage_step();
    watchdog_cycles = 250000;
    load_case("leakage_step");
    start_up();
    run_case();
  endtask

  task automatic test_oos_mismatch();
    watchdog_cycles = 150000;
    load_case("oos_mismatch");
    start_up();
    reg_gap_pct = 20;
    obs_gap_pct = 35;
    run_case();

    // Symbol numbers 8 apart, which the case above does not reach
    start_next_case("symbol_slip");
    run_case();

    // Tag compare in test mode
    capture_mismatch();
  endtask

  // Out-of-subband item of symbol 3, RB 20 on carrier 0
  function automatic logic [287:0] capture_item(input logic [7:0] kind, input logic [2:0] pair);
    return {kind, 6'd0, 1'b0, 4'd3, 1'b0, 9'd20, pair, 256'd0};
  endfunction

  // Test mode with functional clocks, entered under both resets. Every clock
  // gate is open, so a regressor waiting in the skid buffer takes the tag
  // that the port shows.
  task automatic capture_mismatch();
    @(negedge pclk);
    rst_n     = 1'b0;
    presetn   = 1'b0;
    test_mode = 1'b1;
    start_up();
    beat_limit = beat_position;

    // End of the drop after reset
    build_stand_in();
    send_pair(STAND_IN_REG, STAND_IN_OBS);
    expect_quiet(100);

    // Tag left on the port while the regressor waits
    in_rec[CHECK_BASE]     = capture_item(KIND_REG, 3'd0);
    in_rec[CHECK_BASE + 1] = capture_item(KIND_OBS, 3'd0);
    send_item(1'b0, CHECK_BASE);
    repeat (20) @(negedge clk);
    send_item(1'b1, CHECK_BASE + 1);
    expect_quiet(100);
    apb_expect(ADDR_ERR_COUNT, 32'hFFFF, 32'h0, "ERR_COUNT in capture, tag held on the port");
    apb_expect(ADDR_STATUS, 32'h2, 32'h0, "STATUS[1] in capture, tag held on the port");

    // Tag changed on the port after the transfer, so the pair mismatches
    in_rec[CHECK_BASE + 2] = capture_item(KIND_REG, 3'd1);
    in_rec[CHECK_BASE + 3] = capture_item(KIND_OBS, 3'd1);
    send_item(1'b0, CHECK_BASE + 2);
    s_reg_tuser[2:0] = 3'd2;
    repeat (20) @(negedge clk);
    send_item(1'b1, CHECK_BASE + 3);
    expect_quiet(100);
    apb_expect(ADDR_ERR_COUNT, 32'hFFFF, 32'h1, "ERR_COUNT in capture, tag changed on the port");
    apb_expect(ADDR_STATUS, 32'h2, 32'h2, "STATUS[1] in capture, tag changed on the port");

    expect_quiet(200);
    $display("capture: two pairs compared with test_mode at 1, no weight beat");
  endtask

  task automatic test_ctx_reset();
    watchdog_cycles = 150000;
    load_case("ctx_reset");
    start_up();
    run_case();
  endtask

  task automatic test_lambda_change();
    watchdog_cycles = 150000;
    load_case("lambda_change");
    start_up();
    reg_gap_pct = 10;
    obs_gap_pct = 10;
    run_case();
  endtask

  // ------------------------------------------------------------
  // readout
  // ------------------------------------------------------------

  // Packet index of the n-th update (from 1) of a context, -1 if none
  function automatic int nth_packet_of(input int context_id, input int n);
    int count;

    count = 0;
    for (int p = 0; p < beat_total / 4; p++) begin
      if (packet_context(p) == context_id) begin
        count++;
        if (count == n)
          return p;
      end
    end
    return -1;
  endfunction

  function automatic int packets_of(input int context_id);
    int count;

    count = 0;
    for (int p = 0; p < beat_total / 4; p++)
      if (packet_context(p) == context_id)
        count++;
    return count;
  endfunction

  // True while no record that reads the readout state lies between the script's
  // position and its next READOUT write.
  function automatic bit readout_state_free();
    for (int r = script_record; r < in_end; r++) begin
      if (kind_of(r) == KIND_WRITE && address_of(r) == ADDR_READOUT)
        return 1'b1;
      if ((kind_of(r) == KIND_READ || kind_of(r) == KIND_POLL) &&
          (address_of(r) == ADDR_READOUT || address_of(r) >= ADDR_READ_DATA ||
           (address_of(r) == ADDR_STATUS && in_rec[r][3:2] != 2'b00)))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Final readouts of the case: ctx, kind and first READ_DATA response
  int final_context [$];
  int final_kind [$];
  int final_response [$];

  function automatic void find_final_readouts();
    int last_stream;

    last_stream = 0;
    for (int r = 0; r < in_end; r++)
      if (kind_of(r) == KIND_REG || kind_of(r) == KIND_OBS)
        last_stream = r;
    for (int r = last_stream; r < in_end; r++) begin
      if (kind_of(r) == KIND_WRITE && address_of(r) == ADDR_READOUT) begin
        int reads;

        reads = 0;
        for (int q = r + 1; q < in_end && reads == 0; q++)
          if (kind_of(q) == KIND_READ && address_of(q) == ADDR_READ_DATA)
            reads = q;
        if (reads > 0) begin
          final_context.push_back(int'(in_rec[r][7:0]));
          final_kind.push_back(int'(in_rec[r][8]));
          final_response.push_back(resp_of[reads]);
        end
      end
    end
  endfunction

  int readouts_in_traffic = 0;

  // Readout while the streams run; the snapshot must be the state after one of
  // the updates of the context seen from the request on.
  task automatic readout_in_traffic(input int context_id, input logic weights, input int final_index,
                                    input logic [15:0] pinit);
    logic [1023:0] snapshot;
    logic [1023:0] expected;
    int            lowest;
    int            highest;
    int            matched;

    if (!readout_state_free() || !script_running) begin
      $display("%s readout of ctx %0d left out: the case reads the readout state next or has ended",
               weights ? "w" : "P", context_id);
      return;
    end
    lowest  = seen_count[context_id];
    readout(context_id, weights, snapshot);
    highest = seen_count[context_id] + 2;
    if (readout_beats > 0)
      readouts_in_traffic++;

    matched = -1;
    if (final_index >= 0) begin
      for (int k = 0; k < 32; k++)
        expected[32 * k +: 32] = exp_rec[resp_record[final_response[final_index] + k]][31:0];
      if (snapshot == expected)
        matched = lowest;
    end else begin
      for (int n = lowest; n <= highest && matched < 0; n++) begin
        if (n == 0)
          expected = weights ? '0 : initial_p_packed(pinit);
        else if (nth_packet_of(context_id, n) < 0 || !weights)
          continue;
        else
          expected = {512'd0, packet_weights(nth_packet_of(context_id, n))};
        if (snapshot == expected)
          matched = n;
      end
    end
    if (matched < 0)
      fail($sformatf("%s readout of ctx %0d in traffic matches no state (updates %0d to %0d seen)\n  read %h",
                     weights ? "w" : "P", context_id, lowest, highest, snapshot));
    else
      $display("%s readout of ctx %0d in traffic: state after update %0d, %0d beats while it was served",
               weights ? "w" : "P", context_id, matched, readout_beats);
  endtask

  // The lambda-change case, with readouts while its updates run
  task automatic test_readout();
    int busiest;
    int idle_context;

    watchdog_cycles = 150000;
    load_case("lambda_change");
    find_final_readouts();
    start_up();

    busiest = 0;
    for (int c = 0; c < 8; c++)
      if (packets_of(c) > packets_of(busiest))
        busiest = c;
    idle_context = 100;
    if (packets_of(idle_context) != 0)
      fail("readout case updates the context meant to stay idle");

    reg_gap_pct = 5;
    obs_gap_pct = 5;
    fork
      run_case();
      begin
        // Weights of a context between its own updates
        for (int round = 1; round <= 4; round++) begin
          while (seen_count[busiest] < round * packets_of(busiest) / 6 && script_running)
            @(posedge clk);
          repeat (random_below(60)) @(posedge clk);
          while (script_barrier && script_running)
            @(posedge clk);
          readout_in_traffic(busiest, 1'b1, -1, P_INIT_RESET[15:0]);
          while (script_barrier && script_running)
            @(posedge clk);
          readout_in_traffic(idle_context, round[0], -1, P_INIT_RESET[15:0]);
        end

        // P or w of each finally read context once its last update is out,
        // one readout per context so that each starts while updates still run
        for (int f = 0; f < final_context.size(); f += 2) begin
          int last_packet;
          int chosen;

          chosen      = (f > 0 && f + 1 < final_context.size()) ? f + int'(random_below(2)) : f;
          last_packet = nth_packet_of(final_context[chosen], packets_of(final_context[chosen]));
          while (beat_position < 4 * (last_packet + 1) && script_running)
            @(posedge clk);
          while (script_barrier && script_running)
            @(posedge clk);
          readout_in_traffic(final_context[chosen], final_kind[chosen][0], chosen, P_INIT_RESET[15:0]);
        end
      end
    join

    $display("%0d readouts ran while updates came out", readouts_in_traffic);
    if (readouts_in_traffic < 5)
      fail($sformatf("only %0d readouts ran in traffic", readouts_in_traffic));

    // Two readout requests in a row: the second is rejected while the first is busy
    begin
      logic [31:0]   rdata;
      logic          slverr;
      logic [1023:0] snapshot;

      apb_write(ADDR_READOUT, {23'd0, 1'b0, 8'd0});
      apb_transfer(1'b1, ADDR_READOUT, {23'd0, 1'b1, 8'd100}, rdata, slverr);
      $display("second READOUT write right after the first: PSLVERR %0d", slverr);
      wait_snapshot(snapshot);
      if (slverr) begin
        apb_expect(ADDR_READOUT, 32'h1FF, {23'd0, 1'b0, 8'd0}, "READOUT after a rejected second request");
        if (snapshot != snapshot_of_final(0, 0))
          fail("snapshot changed by a rejected readout request");
      end else begin
        apb_expect(ADDR_READOUT, 32'h1FF, {23'd0, 1'b1, 8'd100}, "READOUT after an accepted second request");
        if (snapshot != '0)
          fail("snapshot of an accepted second request is not the idle context's zero weights");
      end
    end
  endtask

  // Waits for the readout under way and reads the snapshot.
  task automatic wait_snapshot(output logic [1023:0] snapshot);
    logic [31:0] status;
    logic [31:0] word;

    for (int polls = 0; polls <= 200; polls++) begin
      apb_read(ADDR_STATUS, status);
      if (status[3] && !status[2])
        break;
      if (polls == 200)
        fail($sformatf("readout never completed (STATUS 0x%08h)", status));
    end
    for (int k = 0; k < 32; k++) begin
      apb_read(ADDR_READ_DATA + 12'(4 * k), word);
      snapshot[32 * k +: 32] = word;
    end
  endtask

  function automatic logic [1023:0] snapshot_of_final(input int context_id, input int kind);
    logic [1023:0] expected;

    expected = '0;
    for (int f = 0; f < final_context.size(); f++)
      if (final_context[f] == context_id && final_kind[f] == kind)
        for (int k = 0; k < 32; k++)
          expected[32 * k +: 32] = exp_rec[resp_record[final_response[f] + k]][31:0];
    return expected;
  endfunction

  // ------------------------------------------------------------
  // Core reset
  // ------------------------------------------------------------

  logic cut_seen = 1'b0;

  // Pulses rst_n, presetn or both for the given length.
  task automatic reset_pulse(input logic core, input logic apb, input real length_ns);
    if (core) begin
      rst_n        = 1'b0;
      script_abort = 1'b1;
      cut_seen     = beat_position % 4 != 0;
      beat_limit   = beat_position;
    end
    if (apb)
      presetn = 1'b0;
    #(length_ns);
    if (core)
      rst_n = 1'b1;
    if (apb)
      presetn = 1'b1;
  endtask

  // APB access in the first pclk cycle after a core reset release. The core may
  // still be in reset as seen in pclk, so either answer is correct.
  task automatic access_after_core_release();
    logic [31:0] rdata;
    logic        slverr;
    logic        aborted;

    @(negedge pclk);
    apb_transfer_here(1'b0, ADDR_STATUS, '0, rdata, slverr, aborted);
    if (aborted)
      fail("first access after core reset cut");
    else if (slverr && rdata != 0)
      fail($sformatf("first access after core reset: PSLVERR with data 0x%08h", rdata));
    else if (!slverr && !rdata[0])
      fail($sformatf("first access after core reset: STATUS 0x%08h without the reset bit", rdata));
    $display("first APB access after core reset release: PSLVERR %0d data 0x%08h", slverr, rdata);
  endtask

  // Waits for a beat 1 handshake while items stream in, then resets within the
  // next cycle, so that a packet is cut and an item waits on each input.
  task automatic reset_in_packet(input logic apb);
    real phase;

    forever begin
      @(posedge clk);
      if (m_wgt_tvalid && m_wgt_tready && m_wgt_tuser[1:0] == 2'd1 && !script_barrier &&
          reg_queue.size() > 0 && obs_queue.size() > 0 && !apb_owned)
        break;
    end
    apb_acquire();
    phase = real'(5 + random_below(90)) / 100.0 * clk_period_ns;
    #(phase);
    $display("%s at %0.3f ns: %0d beats out, %0d regressors taken, %0d queued",
             apb ? "rst_n and presetn" : "rst_n", $realtime, beat_position, reg_taken, reg_queue.size());
    reset_pulse(1'b1, apb, RESET_NS);
    if (!cut_seen)
      fail("reset did not cut a weight packet");
    apb_release();
  endtask

  // After a core reset in traffic: the sources run out what they had queued,
  // items of the old subbands give nothing, then the case runs again from the
  // reset state with an out-of-subband pair in place of its preamble.
  task automatic recover_after_core_reset();
    int reg_record;
    int obs_record;

    while (script_running)
      @(posedge clk);
    script_abort = 1'b0;
    wait_sources_idle();

    reg_record = data_start();
    obs_record = data_start();
    for (int i = 0; i < CHECK_ITEMS; i++) begin
      while (kind_of(reg_record) != KIND_REG)
        reg_record++;
      while (kind_of(obs_record) != KIND_OBS)
        obs_record++;
      in_rec[CHECK_BASE + 2 * i]      = in_rec[reg_record];
      in_rec[CHECK_BASE + 2 * i + 1]  = in_rec[obs_record];
      in_rec[CHECK_BASE + 2 * i][273]     = (i == CHECK_ITEMS - 1);
      in_rec[CHECK_BASE + 2 * i + 1][273] = (i == CHECK_ITEMS - 1);
      reg_queue.push_back(CHECK_BASE + 2 * i);
      obs_queue.push_back(CHECK_BASE + 2 * i + 1);
      reg_record++;
      obs_record++;
    end
    wait_sources_idle();
    expect_quiet(CHECK_ITEMS * 20 + 200);

    wait_core_ready();
    apb_expect(ADDR_STATUS, 32'hF, 32'h1, "STATUS after core reset");
    apb_expect(ADDR_LAMBDA, 32'hFFFF_FFFF, LAMBDA_RESET, "LAMBDA after core reset");
    apb_expect(ADDR_P_INIT, 32'hFFFF_FFFF, P_INIT_RESET, "P_INIT after core reset");
    apb_expect(ADDR_SUBBAND0, 32'hFFFF_FFFF, SUBBAND_RESET, "SUBBAND0 after core reset");
    apb_expect(ADDR_SUBBAND1, 32'hFFFF_FFFF, SUBBAND_RESET, "SUBBAND1 after core reset");
    apb_expect(ADDR_ERR_COUNT, 32'hFFFF_FFFF, 32'h0, "ERR_COUNT after core reset");
    expect_round_trips_clear("RT_BANK after core reset");
    expect_read_data_clear("READ_DATA after core reset");

    preamble_replace = 1'b1;
    run_case();
    preamble_replace = 1'b0;
  endtask

  // Every READ_DATA word reads 0, as after a core reset.
  task automatic expect_read_data_clear(input string what);
    for (int k = 0; k < 32; k++)
      apb_expect(ADDR_READ_DATA + 12'(4 * k), 32'hFFFF_FFFF, 32'h0, $sformatf("%s, word %0d", what, k));
  endtask

  // A core reset in each clk cycle of a P readout, from its request to its
  // completion, so that it also falls while the bank returns the beats of P.
  // After each reset STATUS[3:0] is 0001 and READ_DATA reads 0: no beat of
  // the cut readout reaches the snapshot past the reset.
  task automatic reset_in_p_readout(input int context_id);
    logic [31:0] status;
    real         requested;
    int          span;
    int          polls;

    // Clock cycles from the request to its completion, as far as polling shows
    apb_write(ADDR_READOUT, {23'd0, 1'b0, context_id[7:0]});
    requested = $realtime;
    polls     = 0;
    forever begin
      apb_read(ADDR_STATUS, status);
      if (status[3] && !status[2])
        break;
      polls++;
      if (polls > 200) begin
        fail($sformatf("P readout of ctx %0d never completed (STATUS 0x%08h)", context_id, status));
        return;
      end
    end
    span = int'(($realtime - requested) / clk_period_ns) + 1;
    $display("P readout of ctx %0d completed within %0d clk cycles of its request", context_id, span);

    for (int k = 0; k <= span; k++) begin
      apb_write(ADDR_READOUT, {23'd0, 1'b0, context_id[7:0]});
      repeat (k) @(posedge clk);
      #(0.25 * clk_period_ns);
      rst_n = 1'b0;
      #(RESET_NS);
      rst_n = 1'b1;
      wait_core_ready();
      apb_expect(ADDR_STATUS, 32'hF, 32'h1, $sformatf("STATUS after a core reset %0d cycles into a P readout", k));
      expect_read_data_clear($sformatf("READ_DATA after a core reset %0d cycles into a P readout", k));
    end
  endtask

  task automatic test_core_reset();
    watchdog_cycles = 300000;
    load_case("lambda_change");
    start_up();
    sink_ready_pct = 70;

    // rst_n alone at a random point in the first third of the case
    fork
      run_case();
      begin
        while (beat_position < 40 + random_below(beat_total / 3))
          @(posedge clk);
        fork
          reset_in_packet(1'b0);
          begin
            @(posedge rst_n);
            access_after_core_release();
          end
        join
      end
    join
    recover_after_core_reset();

    // The core is idle, and context 0 holds the P of the case.
    reset_in_p_readout(0);
  endtask

  // ------------------------------------------------------------
  // APB reset
  // ------------------------------------------------------------

  // A reset falls in one cycle of a transfer, and the next transfer starts in
  // the first pclk cycle after release. Under presetn the transfer is abandoned
  // and a cut write takes effect once or not at all. Under rst_n alone it
  // completes, normally or with PSLVERR, and the registers end at reset values.
  task automatic reset_in_transfer(input logic core, input logic apb, input logic write, input int cut_cycle,
                                   input logic [31:0] value, input logic [31:0] next_value);
    logic [31:0] rdata;
    logic        slverr;
    logic        aborted;
    logic [31:0] old_value;
    real         phase;

    apb_read(ADDR_LAMBDA, old_value);
    @(negedge pclk);
    fork
      apb_transfer_here(write, write ? ADDR_LAMBDA : ADDR_ID, value, rdata, slverr, aborted);
      begin
        // Before the rising edge that ends cycle cut_cycle
        phase = real'(5 + random_below(40)) / 100.0 * pclk_period_ns;
        #(real'(cut_cycle) * pclk_period_ns + phase);
        if (core)
          rst_n = 1'b0;
        if (apb)
          presetn = 1'b0;
        #(RESET_NS);
        if (apb)
          @(negedge pclk);
        if (core)
          rst_n = 1'b1;
        if (apb)
          presetn = 1'b1;
      end
    join
    if (apb && !aborted)
      fail($sformatf("transfer completed although presetn fell in its cycle %0d", cut_cycle));
    if (!apb && aborted)
      fail($sformatf("transfer cut by rst_n in its cycle %0d", cut_cycle));
    if (!apb && !slverr && !write && rdata != ID_VALUE)
      fail($sformatf("read cut by rst_n in cycle %0d completed with data 0x%08h", cut_cycle, rdata));

    // First cycle after release
    if (!apb)
      @(negedge pclk);
    apb_transfer_here(1'b0, ADDR_LAMBDA, '0, rdata, slverr, aborted);
    if (aborted)
      fail("first transfer after a reset was cut");
    else if (!core && (slverr || (rdata != old_value && !(write && rdata == value))))
      fail($sformatf("LAMBDA 0x%08h PSLVERR %0d after presetn in a %s, expected 0x%08h%s", rdata, slverr,
                     write ? "write" : "read", old_value, write ? " or the written value" : ""));
    else if (core && (slverr ? rdata != 0 : rdata != LAMBDA_RESET))
      fail($sformatf("first LAMBDA read after a core reset: data 0x%08h PSLVERR %0d", rdata, slverr));

    if (core) begin
      wait_core_ready();
      apb_expect(ADDR_LAMBDA, 32'hFFFF_FFFF, LAMBDA_RESET, "LAMBDA after a core reset in a transfer");
    end
    apb_write(ADDR_LAMBDA, next_value);
    apb_expect(ADDR_LAMBDA, 32'hFFFF_FFFF, next_value, "LAMBDA after a write past the reset");
    repeat (20) @(posedge pclk);
    apb_expect(ADDR_LAMBDA, 32'hFFFF_FFFF, next_value, "LAMBDA 20 cycles later, so no cut write replayed");
  endtask

  task automatic test_apb_reset();
    int          length;
    logic [31:0] rdata;
    logic        slverr;
    logic        aborted;

    watchdog_cycles = 300000;
    load_case("ascending");
    start_up();

    // Length of a plain transfer
    apb_write(ADDR_LAMBDA, 32'h9000);
    length = apb_cycles;
    apb_read(ADDR_LAMBDA, rdata);
    if (apb_cycles > length)
      length = apb_cycles;
    $display("plain APB transfer: %0d pclk cycles", length);

    // Each reset alone and both together in every cycle of a write and of a read, core idle
    for (int k = 0; k < length; k++) begin
      reset_in_transfer(1'b0, 1'b1, 1'b1, k, 32'h9100 + 32'(k), 32'hA100 + 32'(k));
      reset_in_transfer(1'b0, 1'b1, 1'b0, k, 32'h0, 32'hB100 + 32'(k));
      reset_in_transfer(1'b1, 1'b0, 1'b1, k, 32'h9200 + 32'(k), 32'hA200 + 32'(k));
      reset_in_transfer(1'b1, 1'b0, 1'b0, k, 32'h0, 32'hB200 + 32'(k));
      reset_in_transfer(1'b1, 1'b1, 1'b1, k, 32'h9300 + 32'(k), 32'hA300 + 32'(k));
      reset_in_transfer(1'b1, 1'b1, 1'b0, k, 32'h0, 32'hB300 + 32'(k));
    end

    // presetn alone in traffic, twice: the case still runs through
    apb_write(ADDR_LAMBDA, LAMBDA_RESET);
    fork
      run_case();
      begin
        for (int k = 0; k < 2; k++) begin
          while (beat_position < (k + 1) * beat_total / 3)
            @(posedge clk);
          apb_acquire();
          @(negedge pclk);
          #(real'(random_below(900)) / 100.0);
          $display("presetn at %0.3f ns: %0d beats out", $realtime, beat_position);
          reset_pulse(1'b0, 1'b1, RESET_NS);
          @(negedge pclk);
          apb_transfer_here(1'b0, ADDR_ID, '0, rdata, slverr, aborted);
          if (slverr || aborted || rdata != ID_VALUE)
            fail($sformatf("first read after presetn in traffic: data 0x%08h PSLVERR %0d cut %0d", rdata,
                           slverr, aborted));
          apb_release();
        end
      end
    join

    // Transfers during a long core reset complete at once with PSLVERR and data 0
    @(negedge clk);
    rst_n = 1'b0;
    #(60.0);
    for (int k = 0; k < 4; k++) begin
      apb_transfer(k[0], k[1] ? ADDR_ID : ADDR_LAMBDA, 32'h8888, rdata, slverr);
      if (!slverr || rdata != 0)
        fail($sformatf("APB transfer during core reset: data 0x%08h PSLVERR %0d", rdata, slverr));
      if (apb_cycles != 2)
        fail($sformatf("APB transfer during core reset took %0d cycles", apb_cycles));
    end
    #(20.0);
    rst_n = 1'b1;
    wait_core_ready();
    apb_expect(ADDR_LAMBDA, 32'hFFFF_FFFF, LAMBDA_RESET, "LAMBDA after core reset");
    apb_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS[0] after core reset");

    // Both resets together at the minimum length, from traffic
    sink_ready_pct = 70;
    fork
      run_case();
      begin
        while (beat_position < 8 + random_below(beat_total / 3))
          @(posedge clk);
        fork
          reset_in_packet(1'b1);
          begin
            @(posedge rst_n);
            access_after_core_release();
          end
        join
      end
    join
    recover_after_core_reset();
  endtask

  // ------------------------------------------------------------
  // interleaved
  // ------------------------------------------------------------

  localparam int CHANNEL_CONTEXTS = 4;

  // Each context's w must come this close to its channel (rms over both
  // chains, taps and parts, LSB at F = 13). The model ends this case at 1.19
  // to 1.78, and a dither from a count of all updates, which gives each
  // context a fixed part of the LSB in this order, leaves it 26 to 31 away.
  localparam real W_DISTANCE_LIMIT = 4.0;

  logic [511:0] channel [CHANNEL_CONTEXTS];

  // Reads NAME.channel.hex, which must hold exactly one channel per context.
  task automatic load_channels(input string name);
    string path;
    string line;
    int    handle;
    int    count;

    path   = {case_directory, "/", name, ".channel.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("channel file %s missing", path));
      finish_run();
      return;
    end

    count = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      if (line.len() > 0 && line[line.len() - 1] == "\n")
        line = line.substr(0, line.len() - 2);
      // The record is written back to catch a short line or a stray character.
      if (count >= CHANNEL_CONTEXTS || $sscanf(line, "%h", channel[count]) != 1 ||
          $sformatf("%h", channel[count]) != line) begin
        fail($sformatf("%s: line \"%s\" is no channel of contexts 0 to %0d", path, line, CHANNEL_CONTEXTS - 1));
        finish_run();
        return;
      end
      count++;
    end
    $fclose(handle);
    if (count != CHANNEL_CONTEXTS) begin
      fail($sformatf("%s holds %0d channels, %0d needed", path, count, CHANNEL_CONTEXTS));
      finish_run();
      return;
    end
  endtask

  // Four contexts, one in each bank, converge in the bank-interleaved order
  task automatic check_interleaved(input logic first);
    logic [1023:0]      snapshot;
    logic signed [15:0] seen;
    logic signed [15:0] wanted;
    int                 distance;
    int                 worst;
    real                square_sum;
    real                rms;
    real                worst_rms;

    stop_on_errors = 1'b0;
    if (first) begin
      watchdog_cycles = 80000;
      load_case("interleaved");
      start_up();
    end else begin
      start_next_case("interleaved");
    end
    load_channels("interleaved");
    run_case();

    // Lines again for the distance check, after those of the compare
    if (errors > 0)
      $display("case interleaved: %0d errors against the expected results", errors);
    error_lines = 0;

    worst     = 0;
    worst_rms = 0.0;
    for (int c = 0; c < CHANNEL_CONTEXTS; c++) begin
      readout(c, 1'b1, snapshot);
      square_sum = 0.0;
      for (int k = 0; k < 32; k++) begin
        seen   = snapshot[16 * k +: 16];
        wanted = channel[c][16 * k +: 16];
        distance = int'(seen) - int'(wanted);
        square_sum += real'(distance * distance);
        if (distance > worst)
          worst = distance;
        if (-distance > worst)
          worst = -distance;
      end
      rms = $sqrt(square_sum / 32.0);
      if (rms > worst_rms)
        worst_rms = rms;
      $display("ctx %0d: w %0.2f LSB rms from its channel", c, rms);
      if (rms >= W_DISTANCE_LIMIT)
        fail($sformatf("ctx %0d: w %0.2f LSB rms from its channel, limit %0.1f", c, rms, W_DISTANCE_LIMIT));
    end
    $display("FIGURE interleaved_w_distance_rms_lsb %0.2f", worst_rms);
    $display("FIGURE interleaved_w_distance_worst_lsb %0d", worst);
  endtask
