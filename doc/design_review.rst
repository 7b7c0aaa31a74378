============================
Waxahachie-SIC design review
============================

.. sectnum::
   :suffix: .

Review of the plan
==================

The plan was reviewed before design work began. Each finding below gives the
failing case, its severity, the fix now in the specification (or the reason
for none), and the bench run or flow run that covers it. Serious findings give
wrong results, lost data or a missed target, and minor ones a gap in the
definition or a weak check. The table below lists the findings.

===== ============================================ ======== ====================================== ========================
Row   Failing case                                 Severity Fix, or reason for none                Covered by
===== ============================================ ======== ====================================== ========================
DR-1  An update of context 5 (bank 1) reaches      Serious  Straps ``bank_id[1:0]`` and ``far`` on workload, readout
      ``u_bank1`` and ``u_bank2``, which have the           every bank. Each side of the issue bus
      same strap. Both run it, context 6 is                 carries only its own banks'
      overwritten, and two gains reach the weight           operations.
      engine in one cycle.
DR-2  Contexts 4 (bank 0) and 5 (bank 1) both      Serious  ``ret_*`` carries the full context and workload, ctx_reset
      return as bank context 1, and after a                 echoes the fresh flag. A fresh gain
      context reset the gain-time update reads the          uses zero weights.
      old weights.
DR-3  Ascending subcarrier order issues the six    Serious  Bank-interleaved order is a stated     workload, ascending
      updates of one RB back to back to one bank,           condition on both neighbours, with the
      about 114,000 cycles a symbol against                 cost of a reorder window (19 pairs,
      35,700.                                               6,764 bits) given.
DR-4  With the skid buffer full, handshake to      Serious  A round-trip monitor for each bank,    workload, isolated
      issue varies by tens of cycles, so a round            read over APB. The fixed offsets A and
      trip measured at the ports reads about 102            B tie it to the ports.
      cycles against 56.
DR-5  ``rst_n`` alone during a write lets the APB  Serious  Each reset is synchronized into both   apb_reset, core_reset
      side complete it without an error while the           domains and clears both halves of the
      core never acts. ``presetn`` alone after the          crossing, the core half leaving reset
      core acted makes it act twice.                        last. During a core reset a transfer
                                                            completes with PSLVERR. Each reset
                                                            lasts at least 3 ``pclk`` cycles.
DR-6  A core reset empties the queues while the    Serious  Tags are compared before issue and a   oos_mismatch, core_reset
      neighbours continue, so regressor n+3 pairs           mismatched pair is never issued. After
      with observation n+5 and no weight is right           a mismatch and after every core reset
      again.                                                the streams drop to their next TLAST.
DR-7  With x = 0 or one downlink layer at lambda = Serious  Entries saturate, D is bounded and the x0_rank1
      0.99, the unexcited entries of P double               trace rule bounds P. Directional
      every 69 updates and overflow after about             forgetting (section 2, case 1) now
      1,000 updates.                                        leaves unexcited entries unchanged.
DR-8  ``rst_n`` falls with ``s_reg_tready`` high.  Serious  The stream handshake outputs are gated core_reset, with an
      The source counts an item as taken while the          by the reset pin, and a cut packet     assertion that no
      skid buffer clears, and the sink takes beat           ends without TLAST.                    handshake completes in
      1 of 4.                                                                                      reset
DR-9  The last x^H pi term waited for pi_7 and     Serious  The ``ret_out`` register is the merge  workload at ``CMULTS`` =
      then the full multiplier pipeline, and a              point, the top adds no return          2 and rebuilt at 3,
      registered merge at the near bank added a             register, a real unit forms x^H pi row isolated
      cycle, so the round trip was 56 to 57                 by row and the reciprocal takes at
      cycles.                                               most 5 cycles. Each 24x16 multiply
                                                            takes two registered stages.
                                                            ``ROUND_TRIP`` is 52 at ``CMULTS`` = 2
                                                            and 44 at 3.
DR-10 About 4,900 SRAM inputs need 50 to 60 ps of  Serious  Each SRAM is clocked about 50 ps ahead sic_bank and sic_weight
      hold at FF, which takes 10,000 to 25,000              of its drivers. The planned sizes      clock tree (hold
      hold buffers outside the cell count.                  include hold and clock-tree buffers.   buffers), placed cell
                                                                                                   counts in the run table
DR-11 With the SRAMs in the bank's corners, its    Serious  The SRAMs stand at the bank's south    sic_top global route, no
      bus ports lay in its middle band beside the           and the buses cross a 26 um band along overflow in any channel
      weight engine, and 570 bus bits would fill            its north edge, level with the top
      74% of a 12 um channel's vertical tracks.             logic. Channels carry no bus along
                                                            them.
DR-12 With ``far`` read the wrong way round, the   Minor    ``far`` = 1 on ``u_bank0`` and         workload (``round_trip_s
      far bank delays its start and the near bank           ``u_bank3``. A bank with ``far`` = 0   pread_cycles`` = 0)
      does not, so their gains arrive 4 cycles              delays its start by 2 cycles.
      apart.
DR-13 A P readout of 1024 bits does not fit one    Minor    Four operations, one for each quarter. readout
      288-bit return slot.                                  Since replaced by one atomic operation
                                                            (section 3).
DR-14 One update needs 33 complex-product slots in Minor    Issue spacing of 17 cycles. The passes workload at both
      the weight engine (16 for w^H x, 16 for pi            now have their own multipliers         ``CMULTS`` values
      U, 1 for r conj(e)), which two multipliers            (section 3).
      cannot serve in 16 cycles.
DR-15 With ``m_wgt_tready`` low from cycle 0, a    Minor    The credit counts four beats for each  backpressure
      credit that counts only queued beats lets             issued update.                         (``m_wgt_tready`` low
      four updates issue against an empty queue.                                                   for 500 cycles in mid-
                                                                                                   traffic)
DR-16 Lambda and its reciprocal are two writes     Minor    Shadow registers applied at TLAST, a   lambda_change
      apart, so updates between them use a mixed            carrier's valid bits cleared when its
      pair, and a new first RB moves every RB onto          range changes, and ranges over 128 RBs
      another's context.                                    rejected.
DR-17 A core reset returns the configuration to    Minor    The subbands reset to empty, and a     core_reset
      defaults while traffic continues, so updates          sticky core-reset bit is readable in
      resume on a subband that software never set.          ``STATUS``.
DR-18 Utilisation was not defined, so the 54% and  Minor    Standard cells, taps and macros over   sic_bank and sic_weight
      52% targets could be read with or without             the core, on the placed database.      global placement,
      the macros.                                                                                  floorplan check in CI
DR-19 Sign-off admits 1.5 times the locked         Minor    No change. Synthesis settings alone    synthesized and placed
      ``cells``, so a lock of twice the plan                move the count by half, so the lock    cell counts in the run
      admits three times the plan.                          stays at twice each estimate, and the  table
                                                            run table holds each level's count
                                                            against the plan.
===== ============================================ ======== ====================================== ========================

Review of the changes
=====================

The same review was applied to the plan as fixed above, and found six more
faults. The table below lists them with their fixes, which are part of the
specification.

===== ============================================ ======== ====================================== ========================
Case  Failing case                                 Severity Fix                                    Covered by
===== ============================================ ======== ====================================== ========================
1     Under one-layer traffic the new trace stays  Serious  Directional forgetting. P is never     x0_rank1, leakage_step
      above 8D, so every update leaves out the              divided by lambda, and the trace rule
      division by lambda, forgetting is off for             remains as a bound.
      good, and a change of the leakage is never
      tracked.
2     After a lost regressor and a core reset, the Serious  A symbol number in TUSER [16:13]. The  oos_mismatch
      13-bit tags of two symbols are equal, so              older stream is dropped to its TLAST.
      regressors of one symbol pair with
      observations of the next.
3     An entry that saturates while its neighbours Serious  D is at most 4095, and an update with  x0_rank1
      do not makes P indefinite, so x^H P x can             s < 0 restarts the context.
      fall below 0 and r has no bound.
4     An update term below half an LSB of a 16-bit Serious  Dithered rounding of new P entries,    leakage_step
      entry rounds to no change every time, so              and a diagonal of at least 1.
      small entries never grow and a diagonal can
      reach 0.
5     A lambda change reached the banks by a       Minor    Lambda and D travel on the issue bus.  lambda_change
      configuration wire, so updates already                The switch is when the TLAST item
      issued used the new value and one symbol              leaves the issue stage.
      used two.
6     Four P readouts of one context, with an      Minor    One atomic readout operation into a    readout
      update issued between two of them, returned           snapshot buffer.
      quarters of two versions of P.
===== ============================================ ======== ====================================== ========================

Changes made during the work
============================

The changes below were made to the plan while the design was written, and the
same review was applied to them. The table below gives each one, the case
that was worked through it, and the result.

====================== ======================================== =========== ====================== ======================
Change                 Case worked through                      Severity    Result                 Covered by
====================== ======================================== =========== ====================== ======================
TUSER from 13 to 17    Both neighbours count symbols modulo 16  none found  no further change      oos_mismatch, workload
bits                   and send the same number. The port
                       counts, the pair width of the reorder
                       figure and the tag compare all use 17
                       bits.
``LAMBDA_INV`` dropped Directional forgetting never divides by  none found  the mixed pair of      lambda_change
                       lambda, so no register is left that                  DR-16 cannot occur
                       software must write in pairs.
READ_P as one          The four beats hold the return bus for 4 none found  no return can meet     readout
operation with 4       cycles against an issue spacing of 17,               another
return beats (changes  and the bank reads the context in one
DR-13)                 cycle.
Own multipliers for    The error pass of one update and the     none found  no shared multiplier,  workload
the two weight-engine  update pass of an earlier one fall in                spacing stays 17
passes (changes DR-14) the same cycles at the 17-cycle spacing.
Dithered rounding of   Under one-layer traffic, weight          Serious     dither as for P        leakage_step
the weight update      increments below half an LSB were lost,
                       so the weights stopped short after a
                       step of the leakage.
Dither of both updates In the interface's order a context's     Serious     dither from the pair   interleaved (w within
from the update's tag  updates are 4 apart in the weight                    and symbol number of   its limit of the
                       engine's count of gains and 6B apart                 the tag, 96 values     channel), convergence
                       from symbol to symbol in a bank's count              evenly spaced over     check in the
                       (B RBs in the bank), so a count-based                16 symbols             interface's order
                       dither gave each context a fixed part of
                       the LSB. The weights settled tens of LSB
                       from the channel, and P restarted more
                       often with eight contexts in a bank.
Symbols 8 apart count  With both streams dropped instead,       Serious     alignment returns      oos_mismatch, with a
the regressors as      streams 8 symbols apart stay 8 apart and             within 8 symbols       slip of 8 symbols
older                  no weight is written again.
Bank forward register  With ``iss_out`` loaded behind the       Serious     far bank starts at     workload
loaded from the        ``iss_in`` register, the far bank's                  T + 2 and both gains   (round-trip spread 0)
``iss_in`` ports       input register holds an operation at                 arrive at T + RT
                       T + 3, one cycle after the near bank's
                       delayed start, so its gain arrives one
                       cycle later (53 against 52).
Weight SRAM quarters   The forbidden read delta moves from 51   none found  no issue held back,    workload at both
visited 4 cycles apart to 58 (43 to 50 at ``CMULTS`` = 3).                  interval stays 86 and  ``CMULTS`` values
(``W_UPD_READ`` 1 to   Bank-interleaved issues are 17, 34, 35,              72
8)                     51, 52, 69 or at least 86 cycles apart
                       (17, 21, 34, 38, 51, 55 or at least 72
                       at 3), so neither forbidden delta, 58
                       and 64 (50 and 56 at 3), falls on an
                       issue.
Error ring and 24-beat An error is written by T + 27 and read   none found  ring of four words     workload,
output queue in the    at T + RT, so with issues 17 apart at                suffices, no credit    backpressure
two-port SRAM          most two wait. A beat write takes two                stall
                       cycles, so an error waits at most two.
                       At most five updates hold credit in the
                       RT + B + 14 cycles until their beat 3 is
                       taken, which is 20 of the 24 beats.
APB transfer starts on A setup phase while the ``presetn``      Serious     the transfer is held   apb_reset, with every
``apb_psel`` alone     release is still in its synchronizer                 in wait states and     reset in every cycle
                       leaves PENABLE = 1 when the APB logic                then served            of a transfer
                       leaves reset. A slave that starts only
                       on PSEL with PENABLE = 0 never starts
                       it, and PREADY stays 0.
====================== ======================================== =========== ====================== ======================

Review of the recovery plan
===========================

The plan for release 1.1 (specification, section "Area and power recovery")
was reviewed once against the requirements, with no other document. The
table below lists the findings, the response and the run that covers each.
A run marked "not run" is still open.

===== ============================================ ======== ====================================== ==========================
Row   Failing case                                 Severity Response                               Covered by
===== ============================================ ======== ====================================== ==========================
RR-1  A polarity fault on one tree edge, or a      Serious  Each multiplier module is proved       check-multipliers on
      constant bit mapped wrongly, gives wrong              equal to its Booth form before the     synth-m1 and synth-m2
      products for some operands only, which                adders were mapped (ABC's              (every module equal; the
      timing and area runs never show.                      combinational prover), and the bench   swapped-adder
                                                            runs on the synthesized netlists       demonstration fails);
                                                            before a placement is judged.          gatesim on synth-m1
RR-2  The expected cells miss the aims (53,462     Serious  The aims stay. The plan names the      synth-m1, synth-m2,
      against 44,000, 33,274 against 28,000), and           steps still open, and an aim that      place-r22, synth-a3 (three
      the open steps cannot close the gap.                  three attempts miss is listed with     attempts missed; listed
                                                            its best figure.                       in signoff/pending)
RR-3  Full adder cells have one drive strength,    Serious  Judged at placement with the full SDC  place-r16 to place-r19
      so repair can only buffer or swap their Vt;           against place-r14 and place-r15, and
      the unit's margin before wires is small.              the worst paths read for full adder
                                                            stages.
RR-4  Judging on the release 1.0 outlines looks    Minor    Each new outline is placed and         place-r23, place-r24;
      better than the outline that ships.                   globally routed before detailed        global routes of route-r10
                                                            routing.                               and route-r11 (no overflow)
RR-5  A narrower strip moves the top's pins and    Serious  Pin edges and middle thirds stay; the  not run (top floorplan
      its footprint, and the outline is a locked            locked die-area goals are maxima; the  check on the new strip)
      target.                                               new width goes into the integration
                                                            datasheet.
RR-6  Less power is claimed with no power run,     Serious  Power is read level by level at        eco-b9 (28.84 against
      and fewer cells need not mean less power.             sign-off with the bench's activity and 31.5 mW), eco-w3 (33.95
                                                            compared with release 1.0.             against 34.6); top not run
RR-7  The SLVT share can rise, since a Vt swap is  Minor    The cap after every repair holds the   place-r16 (7.2% SLVT)
      the repair's main lever on adder paths.               share at 24%; counts are read at
                                                            placement and at the tree stage.
RR-8  The top's 5,648 hold buffers have no target  Serious  The hold slack histogram and the       top-t6, top-t7, top-t8
      and point to a systematic skew at the                 launch and capture latencies at the    (scan links and the input
      partition ports.                                      partition ports are read on the        budget's reference; no
                                                            successor of top-f5.                   skew at the partition ports)
RR-9  Scan is not mentioned; chains can break or   Serious  Scan insertion is unchanged and after  shift hold: eco-b9
      miss shift hold on the new layouts.                   synthesis; the multiplier modules      sign-off; scan flush on
                                                            hold no flop.                          the 1.1 layouts not run
RR-10 Budgets, flat timing, models and the round   Serious  All are read again in make signoff on  not run
      trip of each bank are not derived again.              the 1.1 layouts.
RR-11 ECO settings tuned on release 1.0 may not    Serious  The ECO stages run on the 1.1 routed   eco-b7 (routes only its
      suit the new databases.                               databases, and their settings are      changes), eco-w2 (swap
                                                            reviewed against their reports.        step added after it),
                                                                                                   eco-b9 (clock gate swap)
RR-12 Thousands of full adder cells may add pin    Serious  The first detailed route of the new    route-r8 (detailed routing
      access failures in detailed routing.                  bank is read for pin access by cell    ended with no violation;
                                                            master.                                not read by master)
RR-13 Narrower partitions raise power density      Minor    Static IR drop is read on each level   eco-b9 (0.22%), eco-w3
      and can break the IR share.                           at sign-off.                           (0.30%); top not run
RR-14 The unit rows of the cell table did not add  Minor    A row for clock gates and SRAM         specification, section
      up to the totals, and cells flatter the               wrappers was added, and area is given  "Expected cells and area"
      mapping against area.                                 beside cells.
===== ============================================ ======== ====================================== ==========================
