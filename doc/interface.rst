=======================================
Waxahachie-SIC interface specification
=======================================

.. sectnum::
   :suffix: .

Ports
=====

Waxahachie-SIC takes regressors from the downlink precoder on its north edge
and observations from the uplink FFT on its south edge, and returns tap weights
to the canceller on the south edge. Software reaches the registers over APB on
the west edge. Every stream port is sampled and driven on the rising edge of
``clk``, and every APB port on the rising edge of ``pclk``.

The clock, reset and test ports are listed in the table below.

============== ==== ===== ============= ==================================================
Port           Dir  Width Edge          Description
============== ==== ===== ============= ==================================================
``clk``        in   1     north, centre core clock, 1.0 GHz
``rst_n``      in   1     north, centre core reset, active low, asserted asynchronously
``pclk``       in   1     west          APB clock, 100 MHz, asynchronous to ``clk``
``presetn``    in   1     west          APB reset, active low
``scan_en``    in   1     west          0 in ``func``, 1 in ``shift``
``test_mode``  in   1     west          0 in ``func``, 1 in ``shift``
``scan_in``    in   7     west          chain inputs (0 top ``clk``, 1 top ``pclk``, 2 to 5
                                        ``u_bank0`` to ``u_bank3``, 6 ``u_weight``)
``scan_out``   out  7     west          chain outputs, numbered as ``scan_in``
============== ==== ===== ============= ==================================================

The streams are AXI4-Stream without TKEEP, TSTRB, TID or TDEST, so every byte
of every transfer is valid. Their ports are listed in the table below, and all
lie in the middle third of their edge.

================== ==== ===== ====== ==================================================
Port               Dir  Width Edge   Description
================== ==== ===== ====== ==================================================
``s_reg_tvalid``   in   1     north  regressor valid
``s_reg_tready``   out  1     north  regressor ready
``s_reg_tdata``    in   256   north  x, tap j at [32j+31:32j], I in the low 16 bits
``s_reg_tuser``    in   17    north  tag (section 2.2)
``s_reg_tlast``    in   1     north  last regressor of a symbol
``s_obs_tvalid``   in   1     south  observation valid
``s_obs_tready``   out  1     south  observation ready
``s_obs_tdata``    in   64    south  d, chain j at [32j+31:32j], I in the low 16 bits
``s_obs_tuser``    in   17    south  tag (section 2.2)
``s_obs_tlast``    in   1     south  last observation of a symbol
``m_wgt_tvalid``   out  1     south  weight beat valid
``m_wgt_tready``   in   1     south  weight beat ready
``m_wgt_tdata``    out  128   south  four taps, tap t at [32(t mod 4)+31:32(t mod 4)],
                                     I in the low 16 bits
``m_wgt_tuser``    out  10    south  [9:2] context, [1:0] beat number
``m_wgt_tlast``    out  1     south  last beat of an update (beat 3)
================== ==== ===== ====== ==================================================

The register port is APB with PREADY and PSLVERR, as the table below lists.

================== ==== ===== ====== ==================================================
Port               Dir  Width Edge   Description
================== ==== ===== ====== ==================================================
``apb_psel``       in   1     west   select
``apb_penable``    in   1     west   access phase
``apb_pwrite``     in   1     west   1 for a write
``apb_paddr``      in   12    west   byte address, [1:0] = 0
``apb_pwdata``     in   32    west   write data
``apb_prdata``     out  32    west   read data, valid while ``apb_pready`` is 1
``apb_pready``     out  1     west   transfer complete
``apb_pslverr``    out  1     west   transfer rejected, valid while ``apb_pready`` is 1
================== ==== ===== ====== ==================================================

Drivers and loads
-----------------

Every port of every level is timed with the same driver and load, so the
budgets of the top and of the partitions stay comparable. The values are given
in the table below.

================================= ======================================
Item                              Value
================================= ======================================
Driver of every input, clocks too ``BUFx4_ASAP7_75t_R``
Load on every output              4 fF
================================= ======================================

The input budgets are 500 ps for the regressor stream, 450 ps for the
observation stream and 4 ns for APB, and the output budgets are 450 ps for the
weight stream and 4 ns for APB. Each is counted from the mean arrival of its
clock at the port registers. The budgets of the partitions are derived in the
specification, section 9.7.

Streams
=======

Handshake and back-pressure
---------------------------

A transfer takes place on a rising edge of ``clk`` at which both TVALID and
TREADY are 1. A source holds TVALID and its payload stable until the transfer
takes place, and the block does the same on ``m_wgt``. The block never waits
for TVALID before it raises TREADY.

``s_reg_tready`` is 1 when the two-entry skid buffer of the issue stage has
room and the core is out of reset. ``s_obs_tready`` is 1 when the weight
engine's two-entry observation buffer has room for one more item beside the
one that may stand in its port register, and the core is out of reset. It
comes from a register, which counts an item as accepted whenever ready was 1.
With one entry held and no item offered, ready therefore alternates between
1 and 0 from cycle to cycle, and an offered item is accepted within 2 cycles.
Both fall when the issue stage cannot issue (its bank busy, no output credit,
the issue spacing) and the buffers fill. ``m_wgt_tready`` may be held low for
any time, and no item is lost. The issue stage stops issuing when fewer than 4
of the 24 beats of output credit remain, so the output queue never overflows,
and back-pressure then reaches both input streams.

Each accepted regressor and observation has exactly one outcome. An in-subband
pair with equal tags is an update and gives one weight packet. An
out-of-subband pair is consumed without output. An item dropped by
resynchronisation (section 6) gives no output.

Tags and TLAST
--------------

The two input streams carry the same 17-bit tag, as the table below gives.

========== ===========================================================
Bits       Field
========== ===========================================================
[2:0]      subcarrier pair, 0 to 5
[11:3]     RB index, 0 to 272
[12]       carrier, 0 or 1
[16:13]    symbol number modulo 16, advanced by the sources every symbol
========== ===========================================================

TLAST marks the last item of a symbol on each input stream. Its item is an
ordinary item in every other respect.

The subcarrier pair and the symbol number also set the rounding dither of the
update (specification, section 2.2). A source that does not advance the symbol
number every symbol still gets correct results, but a context then sees only
six dither values, and its rounding keeps a bias of up to 1/12 LSB.

Weight packets
--------------

Each update sends one packet of four 128-bit beats with the new weights of
both chains, as the table below gives. The context is in ``m_wgt_tuser[9:2]``
and the beat number in ``m_wgt_tuser[1:0]`` of every beat.

====== ====================== ==================
Beat   Contents               ``m_wgt_tlast``
====== ====================== ==================
0      chain 0, taps 0 to 3   0
1      chain 0, taps 4 to 7   0
2      chain 1, taps 0 to 3   0
3      chain 1, taps 4 to 7   1
====== ====================== ==================

Each tap is a complex 16-bit value with F = 13. Packets leave in the order in
which their pairs were accepted, and they never interleave. ``m_wgt_tvalid``
may be 0 between the beats of a packet, as AXI4-Stream allows, and a sink must
accept such idle cycles. When the sink does not stall, the beats of a packet
are offered 4 cycles apart, or 3 to 5 cycles apart where the gain of a later
update reads its error in between. After a stall, the next queued beat follows the
taken one by 2 cycles, and later beats leave at most one in 3 cycles. An update that restarted its context (specification,
section 2.2) still sends its unchanged weights.

Stream order
============

Both sources present their items in the same order, and in bank-interleaved
order. The items of each group of four consecutive in-subband RBs are sent RB
by RB, subcarrier pair by subcarrier pair, as in the example below for a group
starting at RB index g.

    (g, 0) (g+1, 0) (g+2, 0) (g+3, 0) (g, 1) (g+1, 1) ... (g+3, 5)

Consecutive in-subband RBs fall in different banks, so this order issues the
four banks in turn. The rate targets of the specification (section 4) hold in
this order only.

The block gives correct results in any order, but in ascending subcarrier
order the six updates of one RB go to one bank back to back, and each waits for
the previous one. The table below gives the cost.

================================================== ============== ==============
Figure                                             CMULTS = 2     CMULTS = 3
================================================== ============== ==============
Cycles for one RB (5 same-bank spacings + 17)      447            377
Cycles for one symbol of 256 RBs                   114,432        96,512
Against the 35,700 cycles of a symbol              3.2 times      2.7 times
================================================== ============== ==============

Accepting ascending order at full rate would need a reorder window that holds
the pairs of the next three RBs and the one being issued, which is 19 pairs. A
pair is 356 bits (a regressor with tag and TLAST, 274 bits, and an observation,
82 bits), so the window would be 6,764 bits (about 6.6 kbit) of flops, which
the top's cell budget does not hold. The order is therefore a condition on the
neighbouring blocks.

Latency at the ports
====================

The latency of an update is fixed when it meets no other operation. An
isolated update is one whose regressor and observation are accepted in the
same cycle H, with no operation in flight, its bank ready and the output
credit full. The table below gives its offsets.

====================================================== ================== ==============
Interval                                               CMULTS = 2         CMULTS = 3
====================================================== ================== ==============
A: handshake H to issue T                              5                  5
``ROUND_TRIP``: issue to gain at the weight engine     52                 44
B: gain to the first beat with ``m_wgt_tvalid`` = 1    19                 19
H to the first weight beat (A + ``ROUND_TRIP`` + B)    76                 68
H to the last weight beat (beat 3)                     88                 80
====================================================== ================== ==============

Offset A is made of five registered steps. In cycle H + 1 the regressor is in
its buffer and the observation in the weight engine's port register; in H + 2
both heads are in their buffers and the pair is evaluated (tag compare,
subband and context). In H + 3 the group of 16 valid bits that holds the
context is looked up, in H + 4 the issue is decided, and in H + 5 the issue
register holds the operation. Offset B is the weight engine's update pass up to the first beat
(specification, section 3.4).

Under load the time from handshake to issue varies, so the round trip is read
from the monitors ``RT_BANKb`` instead (specification, section 5). For a
correct design, every bank's shortest and longest fields both read
``ROUND_TRIP``.

Register access
===============

The register map, reset values and rejection rules are given in the
specification, section 5. This section gives what is seen at the APB ports.

A transfer has a setup phase and an access phase. In the access phase
``apb_pready`` stays 0 until the transfer has crossed to the core and its
acknowledge has returned. With ``clk`` at 1.0 GHz and ``pclk`` at 100 MHz a
transfer takes 5 ``pclk`` cycles, the setup cycle and an access phase with 3
wait states. ``apb_prdata`` and ``apb_pslverr`` are valid in the cycle in
which ``apb_pready`` is 1. A write completes with ``apb_prdata`` = 0. A master
must wait for ``apb_pready`` and not count cycles. Between transfers
``apb_prdata`` holds the data of the last completed transfer, and it reads 0
after either reset until the next transfer completes.

A transfer starts on ``apb_psel`` alone, and ``apb_penable`` is not read.
A write takes effect in the core before ``apb_pready`` rises, and a read
returns the value that the core held when it served the transfer. A rejected
write completes with ``apb_pslverr`` = 1 and changes nothing. While the core
is in reset as seen in ``pclk``, a transfer completes in 2 cycles without wait
states, with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0, and it has no
effect.

A readout is started by a write to ``READOUT``. ``STATUS[2]`` is 1 until the
snapshot is complete, and ``STATUS[3]`` is then 1. Software then reads
``READ_DATA`` words 0 to 31 for P, or words 0 to 15 for w. A readout waits until
the context's bank is ready, so it returns the state after every update issued
before it and after none issued after it.

Resynchronisation
=================

The issue stage compares the tags of the two stream heads before it handles a
pair, and never issues a pair whose tags differ. The table below gives the
rules, where r and o are the symbol numbers of the regressor and observation
heads.

=============================================== =========================================================
Heads                                           Action
=============================================== =========================================================
Tags equal                                      pair handled (update, or consumed if out of subband)
Same symbol, other fields differ                mismatch counted, both streams dropped up to and
                                                including their next TLAST
(o - r) mod 16 in 1 to 8                        mismatch counted, regressors dropped up to and including
                                                their next TLAST
(r - o) mod 16 in 1 to 7                        mismatch counted, observations dropped up to and
                                                including their next TLAST
After every core reset                          both streams dropped up to and including their next
                                                TLAST, no mismatch counted
=============================================== =========================================================

A counted mismatch adds 1 to ``ERR_COUNT`` (saturating) and sets
``STATUS[1]``. After a drop the heads are compared again. The stream whose
symbol number lags is the one dropped, so the streams are aligned again after
at most 8 symbols, at the start of a symbol. Symbols 8 apart count the
regressors as older, so that dropping always converges.

Regressors are dropped in the top at one a cycle. Observations are dropped by
a DROP_OBS operation, which takes an issue slot, so the observations of a
whole symbol take up to 1536 x 17 = 26,112 cycles to drop. An out-of-subband
pair also takes one issue slot.

Where requests meet
===================

The table below gives the outcome wherever two requests can meet on one
address or resource. Where it says that the order is free, either outcome is
correct, and a testbench must accept both.

============================================= ===========================================================
Case                                          Outcome
============================================= ===========================================================
Update and readout of one context             Operations are issued one at a time. A readout has priority
                                              over the head pair in the same cycle, waits for the bank to
                                              be ready, and reads the context in one cycle, so it sees
                                              every update issued before it and none after. The snapshot
                                              is never a mix of two versions.
Two readouts                                  One at a time. A ``READOUT`` write while ``STATUS[2]`` = 1
                                              is rejected.
Updates of one context back to back           Each update sees the P and w of the previous one, because
                                              updates of one bank are issued at least the same-bank
                                              spacing apart (specification, section 3.5).
Context reset with updates in flight          The valid bit clears when the core serves the write. Updates
                                              already issued complete and send their packets. The next
                                              update of the context is fresh (P = D I, w = 0), whatever
                                              the earlier ones wrote.
Context reset in the issue cycle of an        The order is free. The update is fresh or not, and if it is
update of that context                        not, the next one is.
Context reset and readout                     A readout issued before the reset returns the stored state,
                                              one issued after returns D I or zero weights.
Readout of a context never updated            Returns D I (P, with the current D) or zero weights.
Two returns in one cycle                      Cannot happen. Every operation has its own issue cycle,
                                              issues are at least 17 cycles apart, the round trip is the
                                              same for every bank, and a P readout returns 4 beats.
Back-pressure on ``s_reg``                    The source waits, and nothing is lost. Observations queue
                                              until their regressors arrive.
Back-pressure on ``s_obs``                    The source waits, and nothing is lost. Regressors wait in the
                                              skid buffer for their observations.
Back-pressure on ``m_wgt``                    At most 6 updates (24 beats) beyond the beats taken are in
                                              flight. Issue stops, then both input streams stall. Packets
                                              resume in order when TREADY returns.
Tag mismatch, symbol slip                     Section 6. No pair with different tags is ever issued.
Change of ``LAMBDA`` or a ``SUBBAND``         The new values apply together when the item that carries the
                                              regressor TLAST leaves the issue stage (issued, consumed or
                                              dropped). That item and every earlier one use the old
                                              values, every later one the new. A changed range clears the
                                              carrier's 128 valid bits at that point.
Shadow write served as a TLAST item leaves    The order is free. The values apply at that TLAST or at the
                                              next.
Change of ``P_INIT`` with updates in flight   Each update uses the D in force at its issue, for a fresh P
                                              and for the trace bound. Contexts that are already valid
                                              keep their P.
Event and clear of ``STATUS[1]``,             The order is free.
``ERR_COUNT`` or ``RT_BANKb`` in one cycle
APB access while ``rst_n`` is asserted        Completes in 2 cycles with PSLVERR = 1 and PRDATA = 0, and
                                              has no effect. A transfer under way when ``rst_n`` falls either
                                              completes normally or completes with PSLVERR = 1, and the
                                              registers end at their reset values in both cases.
APB access while ``presetn`` is asserted      ``apb_pready`` is 0 from the ``pclk`` edge that section 8
                                              gives. A transfer under way when ``presetn`` falls may
                                              complete normally before that edge, and is otherwise
                                              abandoned. A write in it takes effect once or not at all.
============================================= ===========================================================

Resets at the ports
===================

Each reset must be asserted for at least 3 ``pclk`` cycles (30 ns), alone or
with the other, in any order. What each reset does inside the block is given in
the specification, section 6. The table below gives what is seen at the ports.

============================ ========================================== ==========================================
Port group                   While ``rst_n`` is asserted                While ``presetn`` is asserted
============================ ========================================== ==========================================
``s_reg_tready``,            0 from the cycle in which ``rst_n`` falls  unchanged, streams run on
``s_obs_tready``
``m_wgt_tvalid``             0 from the cycle in which ``rst_n`` falls, unchanged
                             and a packet under way ends without TLAST
APB                          transfers complete in 2 cycles with        ``apb_pready`` = 0 from the third ``pclk``
                             PSLVERR = 1                                edge after ``presetn`` falls (the fourth
                                                                        if the synchronizer's first flop goes
                                                                        metastable)
============================ ========================================== ==========================================

No stream handshake completes while ``rst_n`` is asserted, because the
handshake outputs are gated by the reset pin itself.

After ``rst_n`` rises, both TREADY outputs stay 0 while the release passes the
core's synchronizer, and rise at the fourth ``clk`` edge after ``rst_n`` rises
(the fifth if the synchronizer's first flop goes metastable). A source that
holds TVALID from the first cycle after the reset is accepted as soon as TREADY
rises. The items up to and including each stream's next TLAST are dropped, and
updates start only when software has programmed a subband and a TLAST item has
applied it. ``m_wgt_tvalid`` stays 0 until the first update after the reset.
APB transfers keep completing with PSLVERR = 1 until the release is seen in
``pclk``, 2 or 3 ``pclk`` cycles after ``rst_n`` rises, and ``STATUS[0]`` then
reads 1.

After ``presetn`` rises, a transfer whose setup phase falls in the first cycle
is held in wait states until the APB logic has left reset, and it is then
served normally, because the transfer starts on ``apb_psel`` alone. The
registers and the streams are not affected by ``presetn``.

Test mode
=========

In ``shift`` both test ports are 1 (specification, section 7). With
``test_mode`` at 1 and ``scan_en`` at 0 (capture), the clocks run as in
``func`` but every clock gate is held open, so every register behind a gate
loads on every edge of its clock. Weight packets and readout data are not
defined in capture.

The entries of the regressor skid buffer are behind gates. In capture they
load the payload on ``s_reg_tdata``, ``s_reg_tuser`` and ``s_reg_tlast`` at
every edge of ``clk``, whether ``s_reg_tvalid`` is 1 or not, and a regressor
that waits in the buffer carries the payload presented at the last edge, or at
the edge before for the older of two. From a core reset until the first update
or readout is issued, pairs are compared, consumed and dropped as section 6
gives, with the regressor's tag taken from that payload, and each mismatch is
counted in ``ERR_COUNT`` and ``STATUS[1]``.
