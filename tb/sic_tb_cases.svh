// ============================================================
// sic_tb_cases.svh
// Reference model case records
// ============================================================

  localparam logic [7:0] KIND_END   = 8'h00;
  localparam logic [7:0] KIND_REG   = 8'h01;
  localparam logic [7:0] KIND_OBS   = 8'h02;
  localparam logic [7:0] KIND_WRITE = 8'h03;
  localparam logic [7:0] KIND_READ  = 8'h04;
  localparam logic [7:0] KIND_POLL  = 8'h05;
  localparam logic [7:0] KIND_WAIT  = 8'h06;
  localparam logic [7:0] KIND_RESET = 8'h07;

  localparam logic [7:0] KIND_BEAT  = 8'h01;
  localparam logic [7:0] KIND_RESP  = 8'h02;

  // Input records of the case, then records that the bench builds itself
  logic [287:0] in_rec  [RECORDS];
  logic [159:0] exp_rec [EXP_RECORDS];

  int    in_end;
  int    beat_record [EXP_RECORDS];
  int    beat_total;
  int    resp_record [EXP_RECORDS];
  int    resp_total;
  int    resp_of [RECORDS];
  string case_name;
  string case_directory = "tests/cases";

  function automatic logic [7:0] kind_of(input int record);
    return in_rec[record][287:280];
  endfunction

  function automatic logic [11:0] address_of(input int record);
    return (kind_of(record) == KIND_POLL) ? in_rec[record][75:64] : in_rec[record][43:32];
  endfunction

  // Reads NAME.in.hex and NAME.exp.hex and indexes their records.
  task automatic load_case(input string name);
    string in_path;
    string exp_path;
    int    handle;
    int    responses;

    case_name = name;
    in_path   = {case_directory, "/", name, ".in.hex"};
    exp_path  = {case_directory, "/", name, ".exp.hex"};
    handle = $fopen(in_path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s missing", in_path));
      finish_run();
    end
    $fclose(handle);
    handle = $fopen(exp_path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s missing", exp_path));
      finish_run();
    end
    $fclose(handle);

    for (int r = 0; r < RECORDS; r++)
      in_rec[r] = '0;
    for (int r = 0; r < EXP_RECORDS; r++)
      exp_rec[r] = '0;
    $readmemh(in_path, in_rec);
    $readmemh(exp_path, exp_rec);

    in_end    = -1;
    responses = 0;
    for (int r = 0; r < IN_RECORDS && in_end < 0; r++) begin
      resp_of[r] = responses;
      case (kind_of(r))
        KIND_END:                   in_end = r;
        KIND_WRITE, KIND_READ:      responses++;
        KIND_REG, KIND_OBS, KIND_POLL, KIND_WAIT, KIND_RESET: ;
        default:                    fail($sformatf("%s record %0d has kind %0d", in_path, r, kind_of(r)));
      endcase
    end
    if (in_end < 0)
      fail($sformatf("%s has no END record", in_path));

    beat_total = 0;
    resp_total = 0;
    for (int r = 0; r < EXP_RECORDS; r++) begin
      if (exp_rec[r][159:152] == KIND_END)
        break;
      if (exp_rec[r][159:152] == KIND_BEAT) begin
        beat_record[beat_total] = r;
        beat_total++;
      end else if (exp_rec[r][159:152] == KIND_RESP) begin
        resp_record[resp_total] = r;
        resp_total++;
      end else begin
        fail($sformatf("%s record %0d has kind %0d", exp_path, r, exp_rec[r][159:152]));
      end
    end
    if (resp_total != responses)
      fail($sformatf("case %s: %0d responses for %0d transfers", name, resp_total, responses));
    $display("case %s: %0d input records, %0d beats, %0d responses", name, in_end, beat_total, resp_total);
  endtask

  // Context and number of the update whose packet starts at a beat
  function automatic int packet_context(input int packet);
    return int'(exp_rec[beat_record[4 * packet]][137:130]);
  endfunction

  function automatic logic [511:0] packet_weights(input int packet);
    logic [511:0] weights;

    for (int q = 0; q < 4; q++)
      weights[128 * q +: 128] = exp_rec[beat_record[4 * packet + q]][127:0];
    return weights;
  endfunction
