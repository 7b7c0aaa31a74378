// ============================================================
// sic_pkg.sv
// Shared sizes and fixed schedule offsets
// ============================================================

package sic_pkg;

  // ------------------------------------------------------------
  // Size parameter
  // ------------------------------------------------------------

  parameter int CMULTS = 2;

  // ------------------------------------------------------------
  // Bank engine schedule (cycles)
  // ------------------------------------------------------------

  // start of the operation to its ret_out register
  parameter int BANK_LAT   = (CMULTS == 3) ? 40 : 48;
  // start of one operation to the earliest start of the next
  parameter int BANK_BUSY  = (CMULTS == 3) ? 72 : 86;
  // cycles a P readout keeps the bank busy
  parameter int READP_BUSY = BANK_LAT + 1;

  parameter int ROUND_TRIP = BANK_LAT + 4;

  // ------------------------------------------------------------
  // Weight engine schedule (cycles)
  // ------------------------------------------------------------

  // w read for the error pass, after the issue cycle
  parameter int W_ERR_READ     = 2;
  // w read and write for the update pass, after the gain register cycle
  parameter int W_UPD_READ     = 8;
  parameter int W_WRITE        = 14;
  parameter int OUT_FIFO_BEATS = 24;

  // ------------------------------------------------------------
  // Issue stage
  // ------------------------------------------------------------

  parameter int MIN_ISSUE_GAP = 17;

  // same-bank spacing of two updates, covering the weight write-back
  parameter int UPDATE_WEIGHT_SPACING = ROUND_TRIP + W_WRITE - W_ERR_READ + 1;
  parameter int UPDATE_SPACING        = (BANK_BUSY > UPDATE_WEIGHT_SPACING) ? BANK_BUSY
                                                                            : UPDATE_WEIGHT_SPACING;

  // An issue that reads w this many cycles after an update would meet that
  // update's w read or w write on the single-port weight SRAMs.
  parameter int FORBID_READ_DELTA  = ROUND_TRIP + W_UPD_READ - W_ERR_READ;
  parameter int FORBID_WRITE_DELTA = ROUND_TRIP + W_WRITE - W_ERR_READ;

  // ------------------------------------------------------------
  // Dither of the P and w updates
  // ------------------------------------------------------------

  // An update's dither starts from the symbol number and subcarrier pair of
  // its tag: base = floor(2048 * (16 * pair + bitrev4(symbol)) / 3) modulo
  // 2^16, a table of 128 entries indexed by {pair, bitrev4(symbol)}.
  typedef logic [127:0][15:0] dither_bases_t;

  function automatic dither_bases_t build_dither_bases();
    dither_bases_t bases;
    for (int index = 0; index < 128; index++) begin
      bases[index] = 16'((2048 * index) / 3);
    end
    return bases;
  endfunction

  localparam dither_bases_t DITHER_BASES = build_dither_bases();

  function automatic logic [15:0] dither_base(input logic [3:0] symbol, input logic [2:0] pair);
    return DITHER_BASES[{pair, symbol[0], symbol[1], symbol[2], symbol[3]}];
  endfunction

  // ------------------------------------------------------------
  // Register file
  // ------------------------------------------------------------

  parameter logic [31:0] CHIP_ID      = 32'h5349_4301;
  parameter logic [15:0] LAMBDA_RESET = 16'hFD71;
  parameter logic [15:0] PINIT_RESET  = 16'h0100;

endpackage
