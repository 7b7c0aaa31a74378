// ============================================================
// sic_bank_engine.sv
// Rank-1 update engine and P storage of a bank
// ============================================================

module sic_bank_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic [1:0]   bank_id,

  // Start, valid in the start cycle
  input  logic         start,
  input  logic         start_read,
  input  logic [5:0]   start_bctx,
  input  logic         start_fresh,

  // Operation fields, valid from the cycle after the start
  input  logic [5:0]   op_bctx,
  input  logic         op_fresh,
  input  logic [15:0]  op_lambda,
  input  logic [15:0]  op_pinit,
  input  logic [3:0]   op_symbol,
  input  logic [2:0]   op_pair,
  input  logic [255:0] op_x,

  // Result
  output logic         result_valid,
  output logic [1:0]   result_op,
  output logic [7:0]   result_ctx,
  output logic         result_fresh,
  output logic [1:0]   result_beat,
  output logic [287:0] result_data
);

  localparam int UNITS = sic_pkg::CMULTS;
  localparam int SLOTS = (8 + UNITS - 1) / UNITS;

  localparam logic [1:0] MODE_IDLE     = 2'd0;
  localparam logic [1:0] MODE_PRODUCT  = 2'd1;
  localparam logic [1:0] MODE_GAIN     = 2'd2;
  localparam logic [1:0] MODE_TRIANGLE = 2'd3;

  localparam logic [2:0] OP_NONE     = 3'd0;
  localparam logic [2:0] OP_SUM      = 3'd1;
  localparam logic [2:0] OP_NORM     = 3'd2;
  localparam logic [2:0] OP_RHO_LO   = 3'd3;
  localparam logic [2:0] OP_RHO_HI   = 3'd4;
  localparam logic [2:0] OP_GAIN     = 3'd5;
  localparam logic [2:0] OP_TRACE_LO = 3'd6;
  localparam logic [2:0] OP_TRACE_HI = 3'd7;

  // ------------------------------------------------------------
  // Row groups and P layout
  // ------------------------------------------------------------

  // Each unit forms pi for one group of rows, one nibble per slot (F: none).
  // The groups also split the triangle evenly: 18 entries per unit at two
  // units, 12 at three.
  localparam logic [47:0] GROUPS = (UNITS == 3) ? 48'hF732_F651_FF40 : 48'hFFFF_6521_7430;

  function automatic int group_row(int unit, int slot);
    int code;
    code = int'(GROUPS[16 * unit + 4 * slot +: 4]);
    return (code == 15) ? -1 : code;
  endfunction

  function automatic int row_owner(int row);
    for (int unit = 0; unit < UNITS; unit++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (group_row(unit, slot) == row) begin
          return unit;
        end
      end
    end
    return 0;
  endfunction

  function automatic int row_slot(int row);
    for (int unit = 0; unit < UNITS; unit++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (group_row(unit, slot) == row) begin
          return slot;
        end
      end
    end
    return 0;
  endfunction

  function automatic int entry_number(int row, int column);
    return row * 8 - (row * (row - 1)) / 2 + (column - row);
  endfunction

  function automatic int entry_row(int entry);
    for (int row = 0; row < 8; row++) begin
      if (entry < entry_number(row, 7) + 1) begin
        return row;
      end
    end
    return 7;
  endfunction

  function automatic int entry_column(int entry);
    int row;
    row = entry_row(entry);
    return entry - entry_number(row, row) + row;
  endfunction

  function automatic int entry_width(int entry);
    return (entry_row(entry) == entry_column(entry)) ? 16 : 32;
  endfunction

  function automatic int entry_offset(int entry);
    int offset;
    offset = 0;
    for (int n = 0; n < entry; n++) begin
      offset += entry_width(n);
    end
    return offset;
  endfunction

  // A unit reads every entry in its rows and in its columns.
  function automatic bit listed(int unit, int entry);
    return (row_owner(entry_row(entry)) == unit) || (row_owner(entry_column(entry)) == unit);
  endfunction

  function automatic int list_length(int unit);
    int length;
    length = 0;
    for (int entry = 0; entry < 36; entry++) begin
      if (listed(unit, entry)) begin
        length++;
      end
    end
    return length;
  endfunction

  function automatic int local_index(int unit, int entry);
    int index;
    index = 0;
    for (int n = 0; n < entry; n++) begin
      if (listed(unit, n)) begin
        index++;
      end
    end
    return index;
  endfunction

  function automatic int list_entry(int unit, int index);
    int count;
    count = 0;
    for (int entry = 0; entry < 36; entry++) begin
      if (listed(unit, entry)) begin
        if (count == index) begin
          return entry;
        end
        count++;
      end
    end
    return 0;
  endfunction

  function automatic int triangle_length(int unit);
    int length;
    length = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (group_row(unit, slot) >= 0) begin
        length += 8 - group_row(unit, slot);
      end
    end
    return length;
  endfunction

  function automatic int batch_size(int slot);
    int size;
    size = 0;
    for (int unit = 0; unit < UNITS; unit++) begin
      if (group_row(unit, slot) >= 0) begin
        size++;
      end
    end
    return size;
  endfunction

  function automatic int batch_unit(int slot, int position);
    int count;
    count = 0;
    for (int unit = 0; unit < UNITS; unit++) begin
      if (group_row(unit, slot) >= 0) begin
        if (count == position) begin
          return unit;
        end
        count++;
      end
    end
    return 0;
  endfunction

  function automatic int longest_triangle();
    int longest;
    longest = 0;
    for (int unit = 0; unit < UNITS; unit++) begin
      if (triangle_length(unit) > longest) begin
        longest = triangle_length(unit);
      end
    end
    return longest;
  endfunction

  // ------------------------------------------------------------
  // Schedule (steps after the start cycle)
  // ------------------------------------------------------------

  // Unit pipeline: fetch, partial products, products, combine, sum. A
  // row's pi is in the unit's last_pi register UNIT_PI_LAG steps after its
  // last fetch, a gain in the G register UNIT_G_LAG steps after its fetch
  // and a new entry in the P register UNIT_P_LAG steps after its fetch.
  // Pair pipeline: fetch, multiply, sum, join.
  localparam int UNIT_PI_LAG = 6;
  localparam int UNIT_G_LAG  = 5;
  localparam int UNIT_P_LAG  = 6;
  localparam int PAIR_LAG    = 3;

  localparam int PRODUCT_FETCH  = 2;
  localparam int PAIR_FETCH     = PRODUCT_FETCH + 7 + UNIT_PI_LAG;
  localparam int DEN_STEP       = PAIR_FETCH + 8 * (SLOTS - 1) + batch_size(SLOTS - 1) + PAIR_LAG - 2;
  localparam int RESULT_STEP    = DEN_STEP + 5;
  localparam int GAIN_R_FETCH   = DEN_STEP + 6;
  localparam int RHO_FETCH      = DEN_STEP + 6;
  localparam int SCALE_FETCH    = RHO_FETCH + PAIR_LAG + 2;
  localparam int TRACE_FETCH    = SCALE_FETCH + PAIR_LAG - 1;
  localparam int FIRE_STEP      = TRACE_FETCH + PAIR_LAG + 3;
  localparam int GAIN_C_FETCH   = FIRE_STEP - UNIT_G_LAG + 1;
  localparam int TRIANGLE_FETCH = GAIN_C_FETCH + UNIT_G_LAG;
  localparam int WRITE_STEP     = TRIANGLE_FETCH + longest_triangle() + UNIT_P_LAG - 1;

  // ------------------------------------------------------------
  // Unit and pair programs
  // ------------------------------------------------------------

  // Unit control word fields
  // [1:0] mode, [2] use_c, [7:3] p_select, [9:8] g_select, [12:10] b_select,
  // [13] conj, [14] first, [15] last, [16] diag, [19:17] row,
  // [25:20] entry, [31:26] component
  function automatic logic [31:0] unit_control(int unit, int fetch);
    logic [31:0] word;
    int          cycle;
    int          row;
    int          column;
    int          entry;
    word = 32'd0;
    if ((fetch >= PRODUCT_FETCH) && (fetch < PRODUCT_FETCH + 8 * SLOTS)) begin
      cycle  = fetch - PRODUCT_FETCH;
      row    = group_row(unit, cycle / 8);
      column = cycle % 8;
      if (row >= 0) begin
        entry        = (row <= column) ? entry_number(row, column) : entry_number(column, row);
        word[1:0]    = MODE_PRODUCT;
        word[7:3]    = 5'(local_index(unit, entry));
        word[12:10]  = 3'(column);
        word[13]     = (column < row);
        word[14]     = (column == 0);
        word[15]     = (column == 7);
        word[19:17]  = 3'(row);
      end
    end else if ((fetch >= GAIN_R_FETCH) && (fetch < GAIN_R_FETCH + SLOTS)) begin
      row = group_row(unit, fetch - GAIN_R_FETCH);
      if (row >= 0) begin
        word[1:0]   = MODE_GAIN;
        word[12:10] = 3'(row);
        word[19:17] = 3'(row);
      end
    end else if ((fetch >= GAIN_C_FETCH) && (fetch < GAIN_C_FETCH + SLOTS)) begin
      row = group_row(unit, fetch - GAIN_C_FETCH);
      if (row >= 0) begin
        word[1:0]   = MODE_GAIN;
        word[2]     = 1'b1;
        word[12:10] = 3'(row);
        word[19:17] = 3'(row);
      end
    end else if ((fetch >= TRIANGLE_FETCH) && (fetch < TRIANGLE_FETCH + triangle_length(unit))) begin
      cycle = fetch - TRIANGLE_FETCH;
      for (int slot = 0; slot < SLOTS; slot++) begin
        row = group_row(unit, slot);
        if ((row >= 0) && (cycle >= 0) && (cycle < 8 - row)) begin
          column       = row + cycle;
          entry        = entry_number(row, column);
          word[1:0]    = MODE_TRIANGLE;
          word[7:3]    = 5'(local_index(unit, entry));
          word[9:8]    = 2'(slot);
          word[12:10]  = 3'(column);
          word[16]     = (column == row);
          word[19:17]  = 3'(row);
          word[25:20]  = 6'(entry);
          word[31:26]  = 6'(entry_offset(entry) / 16);
        end
        if (row >= 0) begin
          cycle -= 8 - row;
        end
      end
    end
    return word;
  endfunction

  function automatic logic [127:0][31:0] unit_program(int unit);
    logic [127:0][31:0] words;
    for (int fetch = 0; fetch < 128; fetch++) begin
      words[fetch] = unit_control(unit, fetch);
    end
    return words;
  endfunction

  // Pair control word fields: [2:0] op, [4:3] unit, [7:5] row, [8] first
  function automatic logic [8:0] pair_control(int fetch);
    logic [8:0] word;
    int         base;
    int         size;
    int         unit;
    word = 9'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      base = PAIR_FETCH + 8 * slot;
      size = batch_size(slot);
      if ((fetch >= base) && (fetch < base + 2 * size)) begin
        unit      = batch_unit(slot, (fetch - base) % size);
        word[2:0] = (fetch < base + size) ? OP_SUM : OP_NORM;
        word[4:3] = 2'(unit);
        word[7:5] = 3'(group_row(unit, slot));
        word[8]   = (slot == 0) && ((fetch == base) || (fetch == base + size));
      end
    end
    if (fetch == RHO_FETCH) begin
      word[2:0] = OP_RHO_LO;
    end
    if (fetch == RHO_FETCH + 1) begin
      word[2:0] = OP_RHO_HI;
    end
    if (fetch == SCALE_FETCH) begin
      word[2:0] = OP_GAIN;
    end
    if (fetch == TRACE_FETCH) begin
      word[2:0] = OP_TRACE_LO;
    end
    if (fetch == TRACE_FETCH + 1) begin
      word[2:0] = OP_TRACE_HI;
    end
    return word;
  endfunction

  function automatic logic [127:0][8:0] pair_program();
    logic [127:0][8:0] words;
    for (int fetch = 0; fetch < 128; fetch++) begin
      words[fetch] = pair_control(fetch);
    end
    return words;
  endfunction

  localparam logic [127:0][8:0] PAIR_PROGRAM = pair_program();

  // ------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------

  logic       active_q;
  logic       update_q;
  logic [6:0] step_q;
  logic [6:0] next_step;
  logic       running_update;
  logic       last_step;

  assign running_update = active_q && update_q;
  assign last_step      = update_q ? (step_q == 7'(WRITE_STEP)) : (step_q == 7'(RESULT_STEP));
  assign next_step      = step_q + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else if (start) begin
      active_q <= 1'b1;
    end else if (active_q && last_step) begin
      active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      step_q   <= 7'd1;
      update_q <= !start_read;
    end else if (active_q) begin
      step_q <= next_step;
    end
  end

  logic load_p;
  logic trace_pair;
  logic trace_sum;
  logic trace_finish;
  logic den_ready;
  logic form_an;
  logic take_r;
  logic gain_result;
  logic beat_result;
  logic init_p;
  logic write_p;
  logic restart;
  logic fire;
  logic den_ready_q;

  // Decoded a step ahead, since it steers the reciprocal input.
  always_ff @(posedge clk) begin
    den_ready_q <= running_update && (step_q == 7'(DEN_STEP));
  end

  assign den_ready = den_ready_q;

  assign load_p       = active_q && (step_q == 7'd1);
  assign trace_pair   = running_update && (step_q == 7'd2);
  assign trace_sum    = running_update && (step_q == 7'd3);
  assign trace_finish = running_update && (step_q == 7'd4);
  assign form_an      = running_update && (step_q == 7'(DEN_STEP + 3));
  assign take_r       = running_update && (step_q == 7'(RESULT_STEP));
  assign gain_result  = take_r;
  assign beat_result  = active_q && !update_q && (step_q == 7'(RESULT_STEP));
  assign init_p       = running_update && (step_q == 7'(WRITE_STEP - 1)) && restart;
  assign write_p      = running_update && (step_q == 7'(WRITE_STEP));

  // ------------------------------------------------------------
  // Operation state
  // ------------------------------------------------------------

  logic [5:0]  bctx_q;
  logic        fresh_q;
  logic [15:0] dither_seed;

  // The dither base comes from the symbol number and subcarrier pair of the
  // update's tag, so that each context's own updates spread their rounding
  // evenly over one LSB in any stream order.
  always_ff @(posedge clk) begin
    if (load_p) begin
      bctx_q      <= op_bctx;
      fresh_q     <= op_fresh;
      dither_seed <= sic_pkg::dither_base(op_symbol, op_pair);
    end
  end

  // ------------------------------------------------------------
  // SRAM quarters
  // ------------------------------------------------------------

  logic          memory_read;
  logic          memory_access;
  logic [5:0]    memory_address;
  logic [1023:0] memory_data;
  logic [1023:0] p_packed;

  assign memory_read    = start && !start_fresh;
  assign memory_access  = memory_read || write_p;
  assign memory_address = start ? start_bctx : bctx_q;

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    logic memory_clk;

    sic_clock_gate u_gate (
      .clk     (clk),
      .en      (memory_access),
      .test_en (test_en),
      .gclk    (memory_clk)
    );

    sic_sram_64x256 u_sram (
      .clk   (memory_clk),
      .ce    (memory_access),
      .we    (write_p),
      .addr  (memory_address),
      .wdata (p_packed[256 * quarter +: 256]),
      .rdata (memory_data[256 * quarter +: 256])
    );
  end

  // ------------------------------------------------------------
  // Unit outputs
  // ------------------------------------------------------------

  logic [UNITS-1:0]        unit_pi_valid;
  logic [UNITS-1:0][31:0]  unit_pi_value;
  logic [UNITS-1:0][31:0]  unit_last_pi;
  logic [UNITS-1:0]        unit_p_valid;
  logic [UNITS-1:0][5:0]   unit_p_entry;
  logic [UNITS-1:0][31:0]  unit_p_value;
  logic [UNITS-1:0]        unit_g_valid;
  logic [UNITS-1:0]        unit_g_final;
  logic [UNITS-1:0][47:0]  unit_g_value;
  logic [UNITS-1:0][2:0]   unit_g_row;
  logic [UNITS-1:0][2:0]   unit_row;

  // ------------------------------------------------------------
  // P register, one gated entry at a time
  // ------------------------------------------------------------

  logic p_from_init;

  assign p_from_init = init_p || op_fresh;

  for (genvar entry = 0; entry < 36; entry++) begin : g_entry
    localparam int OFFSET   = entry_offset(entry);
    localparam int WIDTH    = entry_width(entry);
    localparam int OWNER    = row_owner(entry_row(entry));
    localparam bit DIAGONAL = (WIDTH == 16);

    logic             enable;
    logic             entry_clk;
    logic [WIDTH-1:0] initial_value;
    logic [WIDTH-1:0] next_value;
    logic [WIDTH-1:0] value_q;

    assign enable        = load_p || init_p || (unit_p_valid[OWNER] && (unit_p_entry[OWNER] == 6'(entry)) && !restart);
    assign initial_value = DIAGONAL ? WIDTH'(op_pinit) : WIDTH'(0);

    always_comb begin
      if (load_p || init_p) begin
        next_value = p_from_init ? initial_value : memory_data[OFFSET +: WIDTH];
      end else begin
        next_value = unit_p_value[OWNER][WIDTH-1:0];
      end
    end

    sic_clock_gate u_gate (
      .clk     (clk),
      .en      (enable),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value_q <= next_value;
    end

    assign p_packed[OFFSET +: WIDTH] = value_q;
  end

  logic [7:0][15:0] diagonal;

  for (genvar row = 0; row < 8; row++) begin : g_diagonal
    assign diagonal[row] = p_packed[entry_offset(entry_number(row, row)) +: 16];
  end

  // ------------------------------------------------------------
  // pi and G registers
  // ------------------------------------------------------------

  logic [7:0][31:0] pi_q;
  logic [7:0][47:0] g_q;

  for (genvar row = 0; row < 8; row++) begin : g_row
    localparam int OWNER = row_owner(row);

    logic pi_enable;
    logic pi_clk;
    logic g_enable;
    logic g_clk;

    assign pi_enable = unit_pi_valid[OWNER] && (unit_row[OWNER] == 3'(row));
    assign g_enable  = unit_g_valid[OWNER] && (unit_g_row[OWNER] == 3'(row)) && !(unit_g_final[OWNER] && fire);

    sic_clock_gate u_pi_gate (
      .clk     (clk),
      .en      (pi_enable),
      .test_en (test_en),
      .gclk    (pi_clk)
    );

    sic_clock_gate u_g_gate (
      .clk     (clk),
      .en      (g_enable),
      .test_en (test_en),
      .gclk    (g_clk)
    );

    logic [31:0] pi_value_q;
    logic [47:0] g_value_q;

    always_ff @(posedge pi_clk) begin
      pi_value_q <= unit_pi_value[OWNER];
    end

    always_ff @(posedge g_clk) begin
      g_value_q <= unit_g_value[OWNER];
    end

    assign pi_q[row] = pi_value_q;
    assign g_q[row]  = g_value_q;
  end

  // ------------------------------------------------------------
  // Complex multiply-accumulate units
  // ------------------------------------------------------------

  logic [2:0]  x_select_q;
  logic [31:0] x_column;
  logic [32:0] r_scale;
  logic [32:0] c_scale;

  always_ff @(posedge clk) begin
    x_select_q <= step_q[2:0] - 3'd1;
  end

  assign x_column = op_x[32 * x_select_q +: 32];

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    localparam int                 CANDIDATES = list_length(unit);
    localparam logic [127:0][31:0] PROGRAM    = unit_program(unit);

    logic [CANDIDATES-1:0][31:0] p_candidates;
    logic [SLOTS-1:0][47:0]      g_candidates;
    logic [31:0]                 control_q;

    for (genvar index = 0; index < CANDIDATES; index++) begin : g_candidate
      localparam int ENTRY = list_entry(unit, index);
      assign p_candidates[index] = 32'(p_packed[entry_offset(ENTRY) +: entry_width(ENTRY)]);
    end

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      if (group_row(unit, slot) >= 0) begin : g_used
        assign g_candidates[slot] = g_q[group_row(unit, slot)];
      end else begin : g_unused
        assign g_candidates[slot] = 48'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (running_update) begin
        control_q <= PROGRAM[next_step];
      end else begin
        control_q <= 32'd0;
      end
    end

    sic_bank_cmac #(
      .CANDIDATES (CANDIDATES),
      .SLOTS      (SLOTS)
    ) u_cmac (
      .clk          (clk),
      .p_candidates (p_candidates),
      .g_candidates (g_candidates),
      .pi           (pi_q),
      .x_column     (x_column),
      .r_scale      (r_scale),
      .c_scale      (c_scale),
      .dither_seed  (dither_seed),
      .mode         (control_q[1:0]),
      .use_c        (control_q[2]),
      .p_select     (control_q[7:3]),
      .g_select     (control_q[9:8]),
      .b_select     (control_q[12:10]),
      .conj         (control_q[13]),
      .first        (control_q[14]),
      .last         (control_q[15]),
      .diag         (control_q[16]),
      .row          (control_q[19:17]),
      .entry        (control_q[25:20]),
      .component    (control_q[31:26]),
      .pi_valid     (unit_pi_valid[unit]),
      .pi_value     (unit_pi_value[unit]),
      .last_pi      (unit_last_pi[unit]),
      .p_valid      (unit_p_valid[unit]),
      .p_entry      (unit_p_entry[unit]),
      .p_value      (unit_p_value[unit]),
      .g_valid      (unit_g_valid[unit]),
      .g_final      (unit_g_final[unit]),
      .g_value      (unit_g_value[unit]),
      .g_row        (unit_g_row[unit]),
      .out_row      (unit_row[unit])
    );
  end

  // ------------------------------------------------------------
  // Scalar chain
  // ------------------------------------------------------------

  logic [8:0]  pair_control_q;
  logic [31:0] r_next;

  always_ff @(posedge clk) begin
    if (running_update) begin
      pair_control_q <= PAIR_PROGRAM[next_step];
    end else begin
      pair_control_q <= 9'd0;
    end
  end

  sic_bank_scalar #(
    .UNITS (UNITS)
  ) u_scalar (
    .clk          (clk),
    .x            (op_x),
    .last_pi      (unit_last_pi),
    .lambda       (op_lambda),
    .pinit        (op_pinit),
    .diagonal     (diagonal),
    .pair_op      (pair_control_q[2:0]),
    .pair_unit    (pair_control_q[4:3]),
    .pair_row     (pair_control_q[7:5]),
    .pair_first   (pair_control_q[8]),
    .trace_pair   (trace_pair),
    .trace_sum    (trace_sum),
    .trace_finish (trace_finish),
    .den_ready    (den_ready),
    .form_an      (form_an),
    .take_r       (take_r),
    .r_next       (r_next),
    .r_scale      (r_scale),
    .c_scale      (c_scale),
    .fire         (fire),
    .restart      (restart)
  );

  // ------------------------------------------------------------
  // Results: gain, or four P beats
  // ------------------------------------------------------------

  logic       beat_active_q;
  logic [1:0] beat_q;
  logic [1:0] beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_active_q <= 1'b0;
    end else if (beat_result) begin
      beat_active_q <= 1'b1;
    end else if (beat_active_q && (beat_q == 2'd3)) begin
      beat_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_result) begin
      beat_q <= 2'd1;
    end else if (beat_active_q) begin
      beat_q <= beat_q + 2'd1;
    end
  end

  assign beat = beat_active_q ? beat_q : 2'd0;

  assign result_valid = gain_result || beat_result || beat_active_q;
  assign result_op    = gain_result ? 2'd0 : 2'd1;
  assign result_ctx   = {bctx_q, bank_id};
  assign result_fresh = fresh_q;
  assign result_beat  = beat;
  assign result_data  = gain_result ? {r_next, pi_q} : {32'd0, p_packed[256 * beat +: 256]};

endmodule
