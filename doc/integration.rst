=====================================
Waxahachie-SIC integration datasheet
=====================================

.. sectnum::
   :suffix: .

Block and views
===============

Waxahachie-SIC (``sic_top``) is the frequency-domain self-interference
estimator of the subband full-duplex baseband, built in ASAP7 at 1.0 GHz. It
is placed in the chip as one hard block, a strip of 951.264 x 163.08 um that
holds four matrix-bank partitions (``sic_bank``, instances ``u_bank0`` to
``u_bank3``), the weight-engine partition (``sic_weight``, instance
``u_weight``), the top logic and 21 SRAM macros. The regressor stream enters
on the north edge, the observation and weight streams use the south edge, and
APB and test use the west edge, except the scan ports of the four bank chains,
which stand on the north edge over their banks.

The views below are written by ``make handoff`` from the final layout of each
level into ``build/handoff/LEVEL/``, and each one is read back once in a fresh
tool session before the target passes. The abstract and the timing models of
every level are also committed under ``views/LEVEL/`` (``make views`` copies
them), and each level's sign-off holds the committed files equal to those
that ``make handoff`` writes. The chip needs the views of ``sic_top``. The
partitions' views are needed only where the top's netlist is read with its
partitions below it.

===================== ================================ ========================= ==========
View                  File                             Corners or modes          Committed
===================== ================================ ========================= ==========
Layout                ``LEVEL.gds``                    none                      no
Gate-level netlist    ``LEVEL.v``                      none                      no
Parasitics            ``LEVEL_ss.spef``,               SS, TT, FF                no
                      ``LEVEL_tt.spef``,
                      ``LEVEL_ff.spef``
Abstract              ``LEVEL.lef``                    none                      yes
Timing model          ``LEVEL_ss.lib``,                SS, TT, FF                yes
                      ``LEVEL_tt.lib``,
                      ``LEVEL_ff.lib``
Constraints           ``LEVEL_func.sdc``,              ``func``, ``shift``       no
                      ``LEVEL_shift.sdc``
Port budgets          ``LEVEL_budgets.sdc``            both modes                no
===================== ================================ ========================= ==========

The corners are those of the kit: SS at 0.63 V and 100 C, TT at 0.70 V and
0 C, FF at 0.77 V and 25 C. The kit has one extraction rule set, so the three
SPEF files of a level hold the same extraction, as sign-off also times every
corner on one extraction. The top's GDS contains its partitions. The top's netlist
instantiates ``sic_bank`` and ``sic_weight``, whose netlists and SPEF files
are those of the partitions.

The timing models are written from the extracted final layout in one session
for each corner, with the functional constraints, without port drivers and
with both test inputs left free, so that every arc of both modes is in the
model. The top's models are written with its partitions as their own models.
Clock arcs carry the insertion delay of the built trees. ``VDD`` and ``VSS``
are supply pins at the corner's voltage. The models carry no power tables and
no slew or capacitance limits on their pins. The constraints
of each mode are written out on the final layout with every reference pin
resolved, so they need no script of the project. The reasons for each
exception stand in the committed constraints of the level.

Outline and placement
=====================

The block is placed as the table below gives, from the abstract of top-f7.

============================== ==========================================
Item                           Value
============================== ==========================================
Outline                        951.264 x 163.08 um (5.8:1)
Area                           155,132 um^2
Origin                         lower-left corner of the outline, (0, 0)
Orientation                    R0 only
Class                          ``BLOCK``, no symmetry
============================== ==========================================

The north edge faces the downlink precoder and the south edge the uplink FFT
and canceller. A flipped or rotated block would move the streams or APB to
other edges, so the abstract states no symmetry and the block must stand at
R0.

The abstract obstructs M1 to M7 over the whole outline, pins included, so no
chip cell, wire or via below M8 may enter the block. The block asks for no
keep-out outside its outline. Its own rows stop 0.54 um inside the outline,
and its partitions stand at least 5.4 um inside the west, east and south
edges. Every pin is reached from outside the outline on its own layer.

Layers
======

The table below gives the layers that the block uses and what is left to the
chip above it.

============ =================================================== ===============================
Layer        In the block                                        Over the block, for the chip
============ =================================================== ===============================
M1 to M6     partitions' and top's signals, rails and straps     nothing (obstructed)
M7           top's signals, its M7 supply straps                 nothing (obstructed)
M8           supply mesh, horizontal, which is the supply pin    power only, on VDD and VSS
M9           supply mesh, vertical, which is the supply pin      power only, on VDD and VSS
============ =================================================== ===============================

No signal of the chip may cross the block. The chip's grid joins the block's
M9 straps from above and may add power on M8 and M9 only on the same nets.

Pins
====

Pins by edge
------------

The pins are placed by edge, as the table below gives. Spans are measured
along the edge from the south-west corner, on the abstract of top-f7.
North and south pins use the vertical layers M5 and M7, and west pins the
horizontal layers M4 and M6.

================================== ====== ====== ============ =====================
Group                              Edge   Pins   Layers       Span (um)
================================== ====== ====== ============ =====================
``s_reg_*`` (regressor stream)     north  276    M5 156,      319.104 to 631.072
                                                 M7 120
``clk``                            north  1      M5           475.152 to 475.176
``rst_n``                          north  1      M5           475.680 to 475.704
``s_obs_*`` (observation stream)   south  84     M5 48, M7 36 319.104 to 472.776
``m_wgt_*`` (weight stream)        south  141    M5 74, M7 67 476.640 to 631.080
``apb_*``                          west   81     M4 42, M6 39 152.768 to 161.544
``pclk``                           west   1      M6           161.600 to 161.632
``presetn``                        west   1      M4           161.712 to 161.736
``scan_*`` of chains 0, 1 and 6,   west   8      M4 4, M6 4   161.792 to 162.504
``scan_en``, ``test_mode``
``scan_in[2]``, ``scan_out[2]``    north  2      M5           87.072 to 90.552
``scan_in[3]``, ``scan_out[3]``    north  2      M5           276.048 to 279.576
``scan_in[4]``, ``scan_out[4]``    north  2      M5           668.256 to 671.736
``scan_in[5]``, ``scan_out[5]``    north  2      M5           857.232 to 860.760
``VDD``, ``VSS``                   top    2      M8, M9       section 5.1
================================== ====== ====== ============ =====================

Every stream pin lies in the middle third of its long edge, which runs from
317.09 to 634.18 um. The west pins lie within 10.4 um of the north-west
corner, beside the north channel. Each bank chain's ports stand over that
bank's own scan pins, since a feed from the west edge to the far east bank
crosses more than 750 um of the strip and did not meet its budget in the
functional mode. The ports and their function are given in the interface
specification (section 1).

Drivers and loads
-----------------

The block's timing assumes the drivers and loads below at every port, as the
interface specification (section 1.1) gives them.

================================= ======================================
Item                              Value
================================= ======================================
Driver of every input, clocks too ``BUFx4_ASAP7_75t_R``
Load on every output              4 fF
Slew limit                        320 ps at every pin of the top level
================================= ======================================

The chip's wire to each port counts against the port's budget (section 9.2).

Power
=====

Supply mesh
-----------

The block takes its supply on an M8 and M9 mesh over the whole strip, which
drops through M7 onto the partitions' M6 straps and the top's own rails. Each
layer carries a pair of straps, VSS and VDD, every 10 um, as the table below
gives. Positions are strap centres, read on the abstract of top-f7.

====== ============ ======== ======== ====== ======================== ========================
Layer  Direction    Width    Spacing  Pitch  VSS centres              VDD centres
====== ============ ======== ======== ====== ======================== ========================
M8     horizontal   1.6 um   0.4 um   10 um  y = 5.54 + 10k,          y = 7.54 + 10k,
                                             k 0 to 15                k 0 to 15
M9     vertical     1.6 um   0.4 um   10 um  x = 5.54 + 10k,          x = 7.54 + 10k,
                                             k 0 to 94                k 0 to 94
====== ============ ======== ======== ====== ======================== ========================

The M8 straps run from x = 0.54 to 950.724 um and the M9 straps from
y = 0.531 to 162.549 um. All of them are pins of the abstract.

Static IR drop
--------------

The static drops of the top and of a partition add, so the specification
(section 9.8) shares the 3% of the supply between the levels. The drops are
taken at TT (0.70 V) with the bench's workload and the specification's SRAM
power (3 mW for each 64x256, 4 mW for each 256x128 and 2 mW for the two-port
SRAM). The table below gives each level's drop against its share.

================ ======== ============ ============ ============ ================
Level            Share    Limit        VDD drop     VSS drop     Power at TT
================ ======== ============ ============ ============ ================
``sic_top``      2.0%     14 mV        0.83%        0.72%        152.6 mW in all
``sic_bank``     1.0%     7 mV         0.23%        0.21%        28.79 mW
``sic_weight``   1.0%     7 mV         0.30%        0.29%        33.37 mW
Top and a        3.0%     21 mV        1.13%        1.01%
partition
================ ======== ============ ============ ============ ================

The figures come from the sign-off runs of top-f7, bank-s11 and eco-w5. The
top's power is that of the whole block with the bench's workload, and each
partition's that of its own run. The last row adds the top's drop to the
larger of the two partitions' drops on each rail. The specification plans
the supply as fed at points on M9 on a 40 um grid, which stand for the
chip's grid. Sign-off's analysis feeds each net over its 95 M9 straps as
ideal sources, so the chip's grid must join every M9 strap of the block, and
the drop from the chip's supply to those straps is outside the block's 3%.

Clocks
======

The block has two clocks, as the table below gives.

=========== ============ ================================== ========================== ==============
Clock       Pin          Function                           Shift                      Uncertainty
=========== ============ ================================== ========================== ==============
``clk``     north, M5    1.0 GHz, core and streams          100 MHz                    30 ps setup,
                                                                                       10 ps hold
``pclk``    west, M6     100 MHz, APB, asynchronous to      100 MHz                    30 ps setup,
                         ``clk``                                                       10 ps hold
=========== ============ ================================== ========================== ==============

The only paths between the two clocks are the reset synchronizers and the
APB crossing, which are bounded to one core period and have no hold check.
The timing models give each clock's insertion delay as its clock-tree path,
and every port budget counts from the mean clock arrival at the port's
registers. The top's tree feeds each partition's clock pin ahead of the top's
own registers by that partition's insertion delay, so that registers of all
levels share one mean arrival.

The table below gives the insertion delay from the ``clk`` pin to every
register and SRAM clock pin of the hierarchy, and the skew between them, from
flat timing of the final netlists (section 11).

=========== ====== ================================ ================================ ============
Clock       Corner Shortest insertion delay         Longest insertion delay          Skew
=========== ====== ================================ ================================ ============
``clk``     SS     395.9 ps (an SRAM of u_bank2)    592.1 ps (u_bank3/u_engine)      196.2 ps
``clk``     FF     247.9 ps (u_skid of the top)     399.8 ps (u_bank3/u_engine)      152.0 ps
``pclk``    SS     198.3 ps                         232.3 ps                         34.0 ps
``pclk``    FF     138.2 ps                         162.7 ps                         24.5 ps
=========== ====== ================================ ================================ ============

The figures come from the flat runs of func at SS and FF on the layouts
bank-s11, eco-w5 and top-f7 (rising edges). The SRAM clocks run early by
design (specification, section 8), so the spread at SS includes that lead.
The registers' own skew is what sign-off holds at each level.

Resets
======

The core reset ``rst_n`` and the APB reset ``presetn`` are active low and
asynchronous to both clocks. Each is released through a two-flop synchronizer
in each clock. The table below gives what each does when asserted alone, as
the specification (section 6.1) and the interface specification (section 8)
give it.

============ =================================================================== ===============================
Reset        Inside the block                                                    At the ports
============ =================================================================== ===============================
``rst_n``    All core state returns to reset: both subbands empty, ``LAMBDA``    ``s_reg_tready``,
             and ``P_INIT`` at their reset values, every context fresh, the      ``s_obs_tready`` and
             buffers and output queue empty, operations in flight abandoned.     ``m_wgt_tvalid`` are 0 from the
             After release both streams drop items up to and including their     cycle in which ``rst_n`` falls.
             next TLAST.                                                         APB transfers complete in 2
                                                                                 cycles with PSLVERR = 1.
``presetn``  The APB half of the crossing is idle and the core half is           ``apb_pready`` is 0. The
             cleared. Registers and all other core state are kept.               streams run on.
============ =================================================================== ===============================

Each reset must be asserted for at least 3 ``pclk`` cycles (30 ns), alone or
with the other, in any order and overlap. A shorter reset is not supported.
No updates start after ``rst_n`` until software has programmed a subband.
Both resets are held high during scan shift.

Scan
====

The block has seven scan chains. Each stays within one level and one clock,
so no chain has a lockup latch. The table below lists them, with the lengths
and polarities that the scan flush reads on the netlists of bank-s11, eco-w5
and top-f7.

======= ============================ =========== ================= ============= ============
Chain   Flops                        Clock       Ports             Length        Polarity
======= ============================ =========== ================= ============= ============
0       top logic                    ``clk``     ``scan_in[0]``,   1,749         inverting
                                                 ``scan_out[0]``
1       top logic, APB half          ``pclk``    ``scan_in[1]``,   78            non-inverting
                                                 ``scan_out[1]``
2       ``u_bank0``                  ``clk``     ``scan_in[2]``,   5,792         non-inverting
                                                 ``scan_out[2]``
3       ``u_bank1``                  ``clk``     ``scan_in[3]``,   5,792         non-inverting
                                                 ``scan_out[3]``
4       ``u_bank2``                  ``clk``     ``scan_in[4]``,   5,792         non-inverting
                                                 ``scan_out[4]``
5       ``u_bank3``                  ``clk``     ``scan_in[5]``,   5,792         non-inverting
                                                 ``scan_out[5]``
6       ``u_weight``                 ``clk``     ``scan_in[6]``,   4,175         inverting
                                                 ``scan_out[6]``
======= ============================ =========== ================= ============= ============

Every flop is on a chain except the first stage of each synchronizer. The
SRAMs are not scanned. A chain inverts where an odd number of the cells on
its scan path invert, and its data then leaves ``scan_out`` inverted.

The shift procedure is that of the scan flush of the final netlists
(``make scan-flush``), which passes a 320-bit pattern through every chain and
compares what leaves. The steps are the following.

1. Hold ``rst_n`` and ``presetn`` high, and set ``scan_en`` and ``test_mode``
   to 1. Every flop then takes its scan input and every clock gate is open.
2. Run ``clk`` and ``pclk`` at 100 MHz. The two clocks need no phase
   relation, since no chain crosses between them.
3. Change each ``scan_in`` and read each ``scan_out`` on the falling edge of
   its chain's clock, half a cycle away from the capturing edge.
4. The bit presented before rising edge k + 1 appears at ``scan_out`` after
   rising edge k + L of its clock, where L is the chain's length.

Chain 1 shifts on ``pclk`` and every other chain on ``clk``. The chains can
be shifted together or one at a time.

Streams
=======

Order condition
---------------

Both sources must present their items in the same order, and in
bank-interleaved order. The items of each group of four consecutive
in-subband resource blocks are sent block by block, subcarrier pair by
subcarrier pair, as in the example below for a group that starts at resource
block g.

    (g, 0) (g+1, 0) (g+2, 0) (g+3, 0) (g, 1) (g+1, 1) ... (g+3, 5)

The throughput of 384 updates for each bank in a symbol of 35.7 us holds in
this order only. The block gives correct results in any order, but in
ascending subcarrier order one symbol takes 3.2 times as long, as the
interface specification (section 3) gives.

Stream budgets
--------------

The table below gives the external delay that the block allows at each
stream and APB port, counted from the mean arrival of the port's clock at
the block's registers. An input budget is the delay outside the block before
the edge, and an output budget the time left outside after it.

================================================ ==== ================= ========== =============
Ports                                            Dir  Clock             Budget     Hold
================================================ ==== ================= ========== =============
``s_reg_tvalid``, ``s_reg_tdata``,               in   ``clk``           500 ps     0 ps
``s_reg_tuser``, ``s_reg_tlast``
``s_reg_tready``                                 out  ``clk``           500 ps     0 ps
``s_obs_tvalid``, ``s_obs_tdata``,               in   ``clk``           450 ps     0 ps
``s_obs_tuser``, ``s_obs_tlast``
``s_obs_tready``                                 out  ``clk``           450 ps     0 ps
``m_wgt_tvalid``, ``m_wgt_tdata``,               out  ``clk``           450 ps     0 ps
``m_wgt_tuser``, ``m_wgt_tlast``
``m_wgt_tready``                                 in   ``clk``           450 ps     0 ps
``apb_*`` inputs                                 in   ``pclk``          4 ns       0 ps
``apb_prdata``, ``apb_pready``, ``apb_pslverr``  out  ``pclk``          4 ns       0 ps
``scan_in``, ``scan_en``, ``test_mode``          in   ``clk``, ``pclk`` 200 ps     0 ps
``scan_out``                                     out  ``clk``, ``pclk`` 200 ps     0 ps
``rst_n``, ``presetn``                           in   none              1 ns bound no hold check
================================================ ==== ================= ========== =============

The least external delay is 0 ps at every clocked port. An input is
therefore held stable up to the clock edge at the block's registers, and an
output is sampled outside with no hold time beyond that edge.
``scan_in[1]`` and ``scan_out[1]`` are on ``pclk``, the other scan ports on
``clk``.

Partition budgets
=================

Each partition is held to budgets at its own ports, derived from the top's
budgets and the wire lengths of the floorplan in the specification (section
9.7). Of the 970 ps that the setup uncertainty leaves of a core period, each
partition keeps 320 ps for its register and its wire to the pin, and the top
wire between two partitions gets 330 ps, which an external delay of 650 ps on
each side gives. The table below gives each port group's budget beside the
worst slack that flat timing finds on paths through those ports, setup at SS
and hold at FF in ``func``.

================================= ====== ===== ============ ============ ============
Ports                             Level  Dir   Budget       Setup at SS  Hold at FF
================================= ====== ===== ============ ============ ============
``s_obs_*``, ``m_wgt_tready``     weight in    500 ps       118.7 ps     39.2 ps
``s_obs_tready``, ``m_wgt_*``     weight out   500 ps       119.2 ps     60.1 ps
``wiss_*``                        weight in    650 ps       357.6 ps     49.6 ps
``retw_*``, ``rete_*``            weight in    550 ps       274.4 ps     93.1 ps
``obs_head_*``, ``beat_taken``,   weight out   650 ps       342.1 ps     28.1 ps
``gain_*``, ``rd_done``
``rd_addr``                       weight in    200 ps       162.8 ps     166.0 ps
``rd_data``                       weight out   250 ps       162.8 ps     54.0 ps
``rst_raw_n``                     weight in    1 ns, no     119.2 ps     none
                                               hold
``iss_in_*``                      bank   in    650 ps       254.1 ps     20.3 ps
``iss_out_*``                     bank   out   650 ps       406.6 ps     53.5 ps
``ret_in_*``                      bank   in    650 ps       423.6 ps     91.9 ps
``ret_out_*``                     bank   out   650 ps       274.4 ps     91.9 ps
``rst_n``, ``bank_id``, ``far``   both   in    650 ps       399.0 ps     90.6 ps
``scan_in``, ``scan_out``         both   both  500 ps       140.2 ps     37.2 ps
================================= ====== ===== ============ ============ ============

The slacks are the worst of the paths through each group's partition
pins in the flat runs of ``func`` on the layouts bank-s11, eco-w5 and
top-f7 (``make flat-timing`` writes them beside each run's report, as
``RUN.rpt.ports``). In the hold run of ``func`` at SS the least of them is
68.3 ps. Every group meets its paths with room at SS and FF, and the
worst paths of the whole block, which section 11 gives, lie inside the
partitions. The scan group has timed paths in ``func`` as well, through arcs
that were not read. Hold is split at the bank's bus ports: their outputs
keep their data 40 ps past the mean clock and their inputs count on it. The
return buses take 550 ps, since they come from the near banks' return
registers across a channel of 10.776 to 10.824 um. The budgets stand in each
partition's budget constraints, which the hand-off copies, and sign-off
holds every partition to them at its own level.
``scan_en`` and ``test_mode`` are constant in each mode and are not timed.

Flat timing
===========

Flat timing times the whole hierarchy in one OpenSTA session for each mode,
corner and check: the top's final netlist with the partitions' final
netlists below it, each with its own extracted parasitics, the top's
constraints of the mode, and clocks propagated through every level's tree.
Setup is taken at SS, and hold at both SS and FF. A run fails when its worst
slack is negative, when it finds no slack, or when a net that a pin loads
has no extracted parasitics. The table below gives the results.

========= ====== ====== ============ ============ =====================
Mode      Corner Check  Worst slack  Total slack  Endpoints below zero
========= ====== ====== ============ ============ =====================
``func``  SS     setup  +14.3 ps     0            0
``func``  SS     hold   +18.0 ps     0            0
``func``  FF     hold   +1.1 ps      0            0
``shift`` SS     setup  +119.2 ps    0            0
``shift`` SS     hold   +18.0 ps     0            0
``shift`` FF     hold   +1.1 ps      0            0
========= ====== ====== ============ ============ =====================

The runs are those of ``make flat-timing`` on commit d2abc42, on the
layouts bank-s11 (bank), eco-w5 (weight engine) and top-f7. The worst setup
path lies inside the weight engine's update (from
``u_weight/u_update/tap_q[1]`` to ``u_weight/u_update/gain_sum_q[16]``,
+14.3 ps), with its error unit next (``u_weight/u_error``, +14.3 ps), and
then the banks' multiply-accumulate units
(``u_bankN/u_engine/g_unit[0].u_cmac``, +28.7 ps). In ``shift`` the worst
setup figure is that of the 1 ns bound from ``rst_n`` to the output
``m_wgt_tvalid`` (+119.2 ps). The worst hold path in both modes is a scan
link inside a bank's scalar unit (``u_bankN/u_engine/u_scalar``, +1.1 ps at
FF and +18.0 ps at SS). The worst paths through partition pins are those of
the table in section 10, the closest the weight engine's stream inputs at
+118.7 ps of setup and the banks' ``iss_in`` inputs at +20.3 ps of hold. The
runs name 2,148 drivers without extracted parasitics, and none of them
drives a load, so every net that a pin loads carries extracted parasitics.
The SRAMs are timed by their typical-only views with a 10% derate, so every
figure of this section is an estimate.

In ``shift``, OpenSTA keeps only the falling clock arc of a clock gate whose
test enable is held at 1. The ``shift`` runs therefore time no path that
starts or ends at a register behind a clock gate. Sign-off times those
registers in its own ``shift`` runs, and the flow's placement check times
them through the open gate.

Round trip
==========

The round trip runs from the issue of an update to its gain at the weight
engine. The specification (section 4.1) fixes it at 52 cycles for every bank,
against a limit of 56 cycles and a spread of 0. The table below gives the
latency that the round-trip monitors (``RT_BANKb``) read at the end of the
sustained workload of the top-level testbench, in the bench of top-f7's
sign-off run on commit 46ad849. ``make targets`` reads the same 52 cycles at
every bank.

========= ============ ================ ================ ============
Bank      Design       Shortest         Longest          Limit
========= ============ ================ ================ ============
0 (far)   52 cycles    52 cycles        52 cycles        56 cycles
1 (near)  52 cycles    52 cycles        52 cycles        56 cycles
2 (near)  52 cycles    52 cycles        52 cycles        56 cycles
3 (far)   52 cycles    52 cycles        52 cycles        56 cycles
Spread    0 cycles     0 cycles                          0 cycles
========= ============ ================ ================ ============

A source that needs the latency at the ports rather than inside the block
adds the offsets of the interface specification (section 4).

What is not signed off
======================

The block is signed off only where one whole ``signoff run`` of each level
gives SIGNOFF PASS and the project's own checks pass. Release 1.1 is laid
out as bank-s11 (bank), eco-w5 (weight engine) and top-f7, and every figure
of this datasheet comes from these layouts. Its tag is ``v1.1``. No single
``make signoff`` call from a clean checkout has been made for it. Release 1.0
remains the tag ``v1.0`` on commit ccacacf. The table below gives the verdict
of each level in its sign-off run (``signoff run --record``) and in its
release run (``signoff run --release``), with the commit of each run.

================ ============================ ============================ ========================================
Level            Sign-off                     Release run                  Items left open
================ ============================ ============================ ========================================
``sic_top``      PASS, 30 checks (46ad849)    PASS, 31 checks (48e6aa9)    none
``sic_bank``     PASS, 29 checks (7eb7429)    PASS, 30 checks (5e5b4da)    none
``sic_weight``   PASS, 29 checks (617e5ca)    PASS, 30 checks (46ad849)    none
Own checks       pass                                                      flat timing (six runs), scan flush of
                                                                           all seven chains, four-state check,
                                                                           the 12-run bench, multiplier
                                                                           equivalence and ``make targets`` pass
================ ============================ ============================ ========================================

Some parts of the block are not judged by any check, whatever the verdict.
The table below lists them.

========================================== ===================================================
Item                                       Status
========================================== ===================================================
SRAM timing                                The kit's SRAM views are typical only. They are
                                           derated by 10% at every corner, so every timing
                                           figure that crosses an SRAM is an estimate.
SRAM layout                                The kit's SRAMs have no layout. The GDS holds them
                                           as empty cells (``fakeram7_64x256``,
                                           ``fakeram_256x128``, ``fakeregfile_64x64``).
Parasitic corners                          The kit has one extraction rule set, so SS, TT and
                                           FF are timed on the same parasitics.
Timing across the levels                   Sign-off times the top against its partitions'
                                           models, and leaves flat timing and the match of the
                                           levels' budgets to the project's own flat timing
                                           (section 11).
Models against the layout                  Sign-off does not compare a level's timing model
                                           with its layout. The models are written from the
                                           layout that sign-off judges.
IR feed points                             The drop with feed points on a 40 um M9 grid has
                                           not been analysed (section 5.2).
Dynamic drop, current density, crosstalk   Not analysed.
Antennas                                   ASAP7 has no antenna rules, so none are checked.
Power domains                              One domain, VDD and VSS, taken as always on.
========================================== ===================================================
