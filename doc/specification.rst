=============================
Waxahachie-SIC specification
=============================

.. sectnum::
   :suffix: .

Design
======

Waxahachie-SIC estimates the leakage of the downlink into the uplink subband
of a subband full-duplex radio. Every uplink resource block (RB) has a context
that holds an 8x8 Hermitian inverse correlation matrix P and two 8-tap complex
weight vectors w_0 and w_1, one for each receive chain. Every second
subcarrier gives one recursive least squares (RLS) update of a context, which
is six updates for each RB in each OFDM symbol. The block holds 256 contexts,
which cover the uplink subbands of two 100 MHz carriers at 30 kHz (128 RBs for
each carrier).

An update takes a regressor x (one complex transmit sample from each of the
eight neighbouring transmit chains) and an observation d (one complex sample
for each receive chain). In real arithmetic it computes::

    pi   = P x
    s    = x^H pi
    r    = 1 / (lambda + s)
    e_j  = d_j - w_j^H x                  chains j = 0, 1
    w_j  = w_j + pi r conj(e_j)
    P    = P - c pi pi^H                  c = r (s - f) / (s + f), f = 1 - lambda

The update of P is directional forgetting. P is never divided by lambda, so
forgetting acts only along the excited direction pi, and directions that the
regressors do not excite keep their values. A trace bound limits the growth
of P further. Section 2 defines the integer arithmetic exactly, and the
reference model and the RTL must agree with it bit for bit.

The design is built in ASAP7 at 1.0 GHz as three levels, which the table below
lists with their cell counts at ``CMULTS`` = 2. The flow counts come from the
flow's synthesis (ORFS, with ABC mapping for speed and no SLVT cells) of the
RTL of commit 027d53e. The Yosys counts come from Yosys mapping to the kit's
cells before the flow was set up. Neither includes scan insertion, clock tree
or hold buffers.

============== ================ ====== ======= ====== =========== ================================
Level          Module           Copies Planned Flow   Yosys       Macros
                                       cells   cells  cells
============== ================ ====== ======= ====== =========== ================================
Top            ``sic_top``      1      10,000         about 5,500 none of its own
Matrix bank    ``sic_bank``     4      22,000  61,997 37,184      4 x ``fakeram7_64x256``
Weight engine  ``sic_weight``   1      20,000  36,665 23,401      4 x ``fakeram_256x128``,
                                                                  1 x ``fakeregfile_64x64``
============== ================ ====== ======= ====== =========== ================================

The bank instances are ``u_bank0`` to ``u_bank3`` and the weight engine is
``u_weight``. The planned unique logic is 52,000 cells, and the planned placed
total is about 118,000 cells with 21 macros. The planned sizes include hold
and clock-tree buffers.

The synthesized partitions have 2.8 and 1.8 times their planned cells. The
table below gives the cells, registers and standard-cell area of each unit in
the same synthesis, from the hierarchical statistics of each partition's
synthesis report. A unit's clock gates are counted with it, the own logic of
an instance excludes the units below it, and the macros are left out
(6,069.6 um^2 in the bank and 5,733.1 um^2 in the weight engine by their
Liberty areas).

========================================= ============================= ====== ========= ===========
Unit                                      Instance                      Cells  Registers Area (um^2)
========================================= ============================= ====== ========= ===========
Bank ports, straps, operation register    ``sic_bank``, own logic       3,106  1,203     469.8
Engine sequencer, P and row registers     ``u_engine``, own logic       8,036  1,766     1,031.9
Multiply-accumulate unit 0                ``u_engine/g_unit[0].u_cmac`` 17,718 1,017     2,044.9
Multiply-accumulate unit 1                ``u_engine/g_unit[1].u_cmac`` 18,307 1,017     2,129.8
Scalar chain                              ``u_engine/u_scalar``, own    9,540  652       1,136.1
Reciprocal                                ``u_engine/u_scalar/u_recip`` 5,290  125       586.4
Bank, total                               ``sic_bank``                  61,997 5,780     7,398.9
Issue, gain and SRAM port registers       ``sic_weight``, own logic     3,974  684       465.4
Observation port register and buffer      ``u_obs_buffer``              1,056  250       162.5
Error pass                                ``u_error``                   8,179  616       1,001.9
Update pass and its scale multiplier      ``u_update``                  18,121 1,166     2,111.0
Error ring, output queue and register     ``u_queue``                   1,881  404       248.1
Readout snapshot                          ``u_snapshot``                3,454  1,027     515.0
Weight engine, total                      ``sic_weight``                36,665 4,147     4,504.0
========================================= ============================= ====== ========= ===========

The multipliers take most of the cells. The logic between their operand and
product registers is 29,756 cells of the bank (21,770 in the eight 24x16
multiplies of the two units, 4,026 in the scalar chain's pair multiply and
3,960 in the reciprocal) and 15,832 of the weight engine (10,892 in the update
pass and 4,940 in the error pass). ABC's mapping for speed spends 6.6 to 7.0
cells on each of the 1,600 partial-product bits of a unit. The partitions'
sizes are therefore about 62,000 and 37,000 synthesized cells against the
plan's 22,000 and 20,000, before scan, clock tree and hold buffers.

The size parameter ``CMULTS`` is the number of complex multipliers in each
bank engine, 2 or 3. It is set in ``sic_pkg`` to the value whose Yosys cell
count lies nearest the plan, which is 2. At 3 the Yosys count of the bank is
46,699 cells. The RTL builds at both values, and every schedule in this
document is given for both.

The RTL is frozen on the sources of commit 399d876, the last commit that
changed ``rtl/``; the outlines of section "Partition sizes" are those at the
freeze. From the freeze on, an RTL change needs a reason from a report, a
review finding or a failing test, and its commit names that reason.

Commit 027d53e changes the weight engine's stream ports after the freeze. The
observation stream is registered at the port with no enable, and
``s_obs_tready`` comes from a register. The ``m_wgt`` handshake is registered
as well, so ``m_wgt_tready`` drives one flop and ``m_wgt_tvalid`` is held low
in the cycle after a take. The reason is the weight engine's sign-off report on
the route-r2 layout (setup -64.5 ps at SS in ``func`` on 215 endpoints, worst
from ``s_obs_tvalid`` to the observation buffer's enables), the top's report
on top-f1 (setup -23.3 ps from ``s_obs_tvalid`` into ``u_weight``) and flat
timing (-61.8 ps at SS). Offset A at the ports grows from 4 to 5 cycles, and
the round trip stays 52 cycles for every bank.

Commit a10d9d4 takes the dither of both updates from the update's tag
(section 2.2) after the freeze, and adds the symbol number and subcarrier pair
to the issue bus. The reason is the convergence check run in the interface's
stream order, which missed 9 of its figures with a dither from update counts
(design review, row "Dither of both updates from the update's tag"). The
schedule, the latency and the throughput are unchanged.

Release 1.0 is the design of commit ccacacf. On that commit ``make
signoff``, from a clean checkout and an empty build folder, made the three
levels and gave SIGNOFF PASS at each, with flat timing over the three final
layouts, the scan flush, the four-state check and ``make targets`` passing,
and ``signoff run --release`` gives SIGNOFF PASS at ``sic_bank``,
``sic_weight`` and ``sic_top``. Its design and scripts are those of commit
93807a4, whose release runs gave the same verdicts; the two differ in the
flow's default thread count. ``make handoff`` builds its
hand-off views from each level's final layout: the GDS, the gate-level
netlist, the SPEF at SS, TT and FF, the abstract LEF, the Liberty models at
SS, TT and FF, the SDC of each mode and each partition's port budgets; the
abstracts and models are committed under ``views/``. The integration
datasheet gives the figures of this release.

Context mapping
---------------

An RB inside the programmed subband of its carrier maps to context
``ctx = 128*carrier + (RB - first)``, where ``first`` and ``last`` are the
carrier's active subband limits. The bank of a context is ``ctx[1:0]`` and its
bank context is ``ctx[7:2]``, so neighbouring RBs fall in different banks. An
RB outside the subband updates nothing.

Update function
===============

Number formats
--------------

All values are two's complement integers unless marked unsigned, and a raw
value v stands for v/2^F. The operator ``>>>`` is an arithmetic shift right
(floor), ``sat16(v)`` clamps to [-32768, 32767], ``sat24(v)`` clamps to
[-2^23, 2^23 - 1] and ``clz32(v)`` counts the leading zeros of a 32-bit value.
Complex values are held as separate I and Q parts, and every rounding and
saturation below acts on each part alone. The table below gives the formats.

============ =========================== ==== =============================================
Quantity     Width                       F    Notes
============ =========================== ==== =============================================
x_j          16 + 16                     15   regressor, taps j = 0 to 7
d_j          16 + 16                     15   observation, chains j = 0, 1
P_ij         16 (diagonal, real),        8    upper triangle stored, P_ji = conj(P_ij)
             16 + 16 (off-diagonal)
D            16 unsigned                 8    initial diagonal (``P_INIT``), 1 to 4095
pi_i         16 + 16                     10
L            16 unsigned                 16   lambda, 0x8001 to 0xFFFF
S            about 37                    25   x^H pi, exact
s            32                          16   S >>> 9
R            32 unsigned                 31   r
C            33                          31   P update scalar c
rho          16                          15   (s - f) / (s + f)
G_i          24 + 24                     16   C pi_i
w_ji         16 + 16                     13   chain j, tap i
e_j          16 + 16                     15   a priori error
U_j          24 + 24                     22   R conj(e_j)
============ =========================== ==== =============================================

Bank update
-----------

An update of a context uses the regressor x, the stored P of the context (or
P = D I if the context is fresh), and the lambda L and initial diagonal D that
were in force when the update was issued. The bank computes the following
steps in order.

1. ``pi_i = sat16((sum_j P_ij * x_j + 2^12) >>> 13)`` for i = 0 to 7. The
   products are complex, P_ij for j < i is conj(P_ji), and the sum is exact.
   I and Q are rounded and saturated separately.

2. ``S = sum_i (Re(x_i)*Re(pi_i) + Im(x_i)*Im(pi_i))``, exact, and
   ``s = S >>> 9``.

3. If s < 0, the update is a RESTART. The bank writes P = D I for the context
   and returns pi of step 1 with R = 0, and steps 4 to 8 are left out.

4. ``den = min(L + s, 2^32 - 1)`` and ``R = recip(den)`` (section 2.3).

5. Directional forgetting scalar. ``f = 65536 - L`` (1 - lambda at scale
   2^-16), ``a = s - f`` and ``b = min(s + f, 2^32 - 1)``, so that b >= 1.
   ``kb = clz32(b)``, ``bn = (b << kb) mod 2^32`` and ``an = a << kb``
   (signed and exact). ``Yb = mrecip(bn)`` and
   ``rho = clamp((an * Yb) >>> 40, -32767, 32767)``. Then
   ``C = (R * rho) >>> 15``.

6. Trace rule. ``TP = sum_i P_ii`` (raw) and
   ``N = sum_i (Re(pi_i)^2 + Im(pi_i)^2)``.
   ``trace_new = TP - ((C * N) >>> 43)``. If ``trace_new > 8*D``, then C is
   replaced by R.

7. ``G_i = sat24((C * pi_i) >>> 25)`` for each part.

8. New upper triangle. The entries (i, j) with i <= j are taken in row-major
   order (0,0), (0,1), ..., (0,7), (1,1), ..., (7,7), and a component index m
   = 0 to 63 counts their parts in that order. A diagonal entry has one part
   (real) and an off-diagonal entry two (real first, then imaginary). For each
   entry, ``Q_ij = G_i * conj(pi_j)``, with
   ``Re(Q) = Re(G_i)*Re(pi_j) + Im(G_i)*Im(pi_j)`` and
   ``Im(Q) = Im(G_i)*Re(pi_j) - Re(G_i)*Im(pi_j)``. A diagonal entry uses the
   real part only. For each part, ``E = (P_ij << 18) - Q_ij`` and
   ``new = (E + (dither(t, m) << 2)) >>> 18``. Off-diagonal parts take
   ``sat16(new)``, and diagonal entries are clamped to [1, 32767].

The dither of an update with tag t (interface specification, section "Tags
and TLAST") is

    ``dither(t, m) = (floor(2048 * (16 p + bitrev4(y)) / 3) + m * 40503) mod 2^16``

where p = t[2:0] is the subcarrier pair, y = t[16:13] the symbol number and
bitrev4 reverses the order of the four bits of y. A context is updated once
for each pair of each symbol, so in any stream order its six updates of a
symbol take dithers 1/6 LSB apart, and the symbol number moves the six by
1/96 LSB from one symbol to the next in bit-reversed order. Over 16 symbols
its 96 updates take 96 dithers evenly spaced over one LSB, so the rounding of
step 8 has no bias and small entries can still grow over many updates. The
term in m shifts the whole set modulo one LSB, which keeps its spacing, and
decorrelates the parts of one update.

The bank returns pi (step 1) and R (step 4, or 0 for a RESTART) to the weight
engine. Steps 5 to 8 run while the weight engine works, and the new P is
written back before the bank accepts its next operation.

Reciprocals
-----------

``recip(den)`` takes a 32-bit unsigned den >= 2^15 and returns R, about
2^47/den.

1. ``k = clz32(den)``, ``n = den << k`` (bit 31 set) and
   ``i = (n >> 23) & 255``.
2. ``Y0 = T[i]``, a 16-bit table with ``T[i] = floor(2^25 / (513 + 2i) + 1/2)``
   (T[0] = 65408, T[255] = 32800).
3. ``M = n >> 15`` (17 bits), ``t = (M * Y0) >> 16``, ``u = 2^17 - t``, and
   ``Y1 = (Y0 * u) >> 8`` (about 25 bits, Y1/2^24 is about 2^31/n).
4. ``R = min((Y1 << k) >> 8, 2^32 - 1)``.

``mrecip(n)`` takes a 32-bit n with bit 31 set, runs steps 1 to 3 with k = 0,
and returns Y1. The same table serves both.

Weight update
-------------

For each chain j = 0, 1, the weight engine computes two passes. The error pass
runs at issue, with w = 0 if the issue's fresh flag is set.

    ``e_j = sat16(d_j - ((sum_i conj(w_ji) * x_i + 2^12) >>> 13))``

The update pass runs when the gain arrives, with w read again and taken as 0
if the echoed fresh flag is set.

    ``U_j = sat24((R * conj(e_j)) >>> 24)``

    ``w_ji = sat16(w_ji + ((pi_i * U_j + (dither(t, m) << 3)) >>> 19))``,
    with pi_i * U_j a complex product

Every sum is exact, and each part is rounded and saturated alone. The dither is
the function of section 2.2, with t the tag of the update and m = 16j + 2i for
the real part and 16j + 2i + 1 for the imaginary part. With R = 0 (a RESTART)
every U_j is 0, and because the dither term is below 2^19, w is unchanged. It
is still written back and sent.
Every update sends its new weights on ``m_wgt`` as four beats.

Storage packing
---------------

P takes 1024 bits in four SRAM quarters, quarter q holding bits
[256q+255:256q]. The entries are packed from bit 0 upwards in the row-major
upper-triangle order of step 8. A diagonal entry takes 16 bits and an
off-diagonal entry 32 bits (real in the low half, imaginary in the high half).
The 8 diagonal and 28 off-diagonal entries fill the 1024 bits exactly.

w takes 512 bits in four quarters of 128 bits. It holds chain 0 taps 0 to 7,
then chain 1 taps 0 to 7, 32 bits each with I in the low half. Quarter q is
output beat q.

Fresh contexts
--------------

The issue stage holds one valid bit for each of the 256 contexts. An operation
on a context whose bit is 0 is issued fresh. A fresh update uses P = D I in the
bank and w = 0 in the weight engine, and its issue sets the valid bit. A fresh
readout returns D I (P, with the D in force at its issue) or zero (w), and
leaves the bit as it is. The design never uses a memory word that it has not
written, because the value read for a fresh context is replaced.

Operation
=========

Issue stage
-----------

The issue stage in the top pairs the head of the regressor stream with the head
of the observation stream, which the weight engine holds and reports by its
tag. Regressors enter a two-entry skid buffer. The tags are compared before
anything is issued, and the resynchronisation rules of the interface
specification (section 6) apply when they differ. A pair whose RB lies outside
its carrier's active subband is consumed on both streams and updates nothing.

The stage issues at most one operation in a cycle, in arrival order. Issue
cycle T is the cycle in which the top's issue register holds the operation. An
UPDATE of the head pair is issued when all of the following hold:

- the context's bank is ready (section 3.5),
- at least 4 beats of output credit remain,
- at least ``MIN_ISSUE_GAP`` = 17 cycles have passed since the last issue of
  any operation,
- the cycle is not a forbidden delta after an earlier update (section 3.5).

Output credit starts at ``OUT_FIFO_BEATS`` = 24. Each UPDATE takes 4 and each
beat taken by the sink returns 1, so the weight engine's output queue can always
hold the beats of every update in flight.

A readout, one at a time, is issued as a READ_P operation to the context's bank
or a READ_W operation to the weight engine, when the context's bank is ready.
It has priority over the head pair in the same cycle and obeys the same issue
spacing. An out-of-subband pair and an observation dropped by
resynchronisation are issued as DROP_OBS to the weight engine, which pops the
head observation. DROP_OBS also takes an issue slot and keeps the 17-cycle
spacing, but it needs neither a ready bank nor credit. Regressors dropped by
resynchronisation leave the skid buffer's head at one a cycle and take no
issue slot.

Buses and crossbar
------------------

The issue bus ``iss_*`` runs west and east from the issue register. Each side
carries only its own banks' operations (west: banks 0 and 1, east: banks 2 and
3). The return bus ``ret_*`` comes back to the weight engine. The weight issue
bus ``wiss_*`` is held by the same issue register and goes to the weight
engine. The table below lists their fields.

=========== ================================================================= =====
Bus         Fields (bits)                                                     Total
=========== ================================================================= =====
``iss_*``   valid (1), op (2: 0 UPDATE, 1 READ_P), bank (2), bank context     307
            (6), fresh (1), lambda (16), pinit (16), symbol (4), pair (3),
            x (256)
``ret_*``   valid (1), op (2: 0 GAIN, 1 P beat), ctx (8), fresh (1, echoed),  302
            beat (2), data (288)
``wiss_*``  valid (1), op (2: 0 UPDATE, 1 READ_W, 2 DROP_OBS), ctx (8),       268
            fresh (1), x (256)
=========== ================================================================= =====

For a GAIN, ``ret_data`` holds pi_i at [32i+31:32i] (I low) and R at
[287:256]. For a P beat it holds one quarter at [255:0], with [287:256] = 0.
Lambda and D travel with every operation, so an update uses the values that
applied at its issue, and no configuration wire enters a bank. The symbol
number and subcarrier pair of the update's tag travel with it for the dither
of P (section 2.2).

Each bank has two straps that the top ties. ``bank_id[1:0]`` is compared with
the bank field of the issue, and ``far`` is 1 on ``u_bank0`` and ``u_bank3``.
A bank registers ``iss_in_*`` at its inner edge and uses an operation
addressed to it. It forwards every operation on ``iss_out_*`` from a register
at its outer edge, which is loaded from the ``iss_in_*`` ports in parallel
with the input register, so the far bank's input register holds an operation
one cycle after the near bank's. A near bank's ``ret_out_*`` register takes its own result, or in
any other cycle the ``ret_in_*`` port, which comes combinationally from the
far bank's ``ret_out_*`` register. The far banks leave ``iss_out_*`` open and
get ``ret_in_*`` tied to 0. The two near banks' ``ret_out_*`` buses meet at the
weight engine's gain input register, with no register of the top between.

Two results never reach one register in the same cycle, because every
operation has its own issue cycle, issues are at least 17 cycles apart, and the
round trip is the same for every bank. A READ_P occupies the return bus for 4
cycles, which is less than the issue spacing.

Cycle schedule
--------------

Every operation takes a fixed number of cycles that depends only on
``CMULTS``, so the issue stage knows when each bank and the weight engine are
free. The constants live in ``sic_pkg``, and the table below gives their values.

======================= =================================================== ========== ==========
Constant                Meaning                                             CMULTS = 2 CMULTS = 3
======================= =================================================== ========== ==========
``BANK_LAT``            bank start to its ``ret_out`` register               48         40
``BANK_BUSY``           bank start to the earliest next start                86         72
``READP_BUSY``          ``BANK_LAT + 1``, cycles a READ_P keeps its bank     49         41
                        busy
``ROUND_TRIP``          ``BANK_LAT + 4``, issue to the gain input register   52         44
``W_ERR_READ``          issue to the w read of quarter 0, error pass         2          2
``W_UPD_READ``          gain register to the w read of quarter 0, update     8          8
                        pass
``W_WRITE``             gain register to the w write of quarter 0            14         14
``OUT_FIFO_BEATS``      output queue depth in beats                         24         24
``MIN_ISSUE_GAP``       least spacing of any two issues                      17         17
======================= =================================================== ========== ==========

The table below gives the schedule of one UPDATE issued at T. A far bank
starts at S = T + 2 and a near bank at S = T + 3, because a near bank delays
its own operations by two cycles after its ``iss_in`` register. Both deliver
their result to the gain input register at the same cycle.

================================================== ========================= ========== ==========
Event                                              Cycle                     CMULTS = 2 CMULTS = 3
================================================== ========================= ========== ==========
Issue register holds the operation                 T                         T          T
Near bank ``iss_in`` and ``iss_out`` registers,    T + 1                     T + 1      T + 1
weight engine ``wiss`` register
Far bank ``iss_in`` register (far bank start)      T + 2                     T + 2      T + 2
w read of the error pass, quarter 0                T + ``W_ERR_READ``        T + 2      T + 2
Near bank start                                    T + 3                     T + 3      T + 3
Far bank ``ret_out`` register                      T + 2 + ``BANK_LAT``      T + 50     T + 42
Near bank ``ret_out`` register (either result)     T + 3 + ``BANK_LAT``      T + 51     T + 43
Weight engine gain input register                  T + RT                    T + 52     T + 44
w read of the update pass, quarter 0               T + RT + ``W_UPD_READ``   T + 60     T + 52
w write, quarter 0                                 T + RT + ``W_WRITE``      T + 66     T + 58
First weight beat offered on ``m_wgt``             T + RT + 19               T + 71     T + 63
Bank write-back of P                               S + ``BANK_BUSY`` - 1     S + 85     S + 71
================================================== ========================= ========== ==========

RT stands for ``ROUND_TRIP``. Inside ``BANK_LAT`` the engine reads all four
SRAMs of the context in one cycle and unpacks the 36 entries into a 1024-bit
P register. Each of the ``CMULTS`` complex multiply-accumulate units forms pi
for its own group of rows, and the x^H pi terms are summed as rows complete,
so that only the last rows' terms follow the last product. Lambda is added and
the reciprocal takes 5 cycles. The units then form the new triangle, which is
written in one cycle. Each SRAM is accessed twice in an update (read and
write-back), and its clock is gated in between.

A READ_P reads the four SRAMs of the context in one cycle, or gives D I if it
is fresh, and returns beats 0 to 3 in cycles T + RT to T + RT + 3, so that the
weight engine fills a 1024-bit snapshot in one piece. The P register holds
the readout until its last beat has left, which is why ``READP_BUSY`` is
``BANK_LAT`` + 1. A READ_W copies w from the weight SRAMs into the same
snapshot.

Weight engine schedule
----------------------

The weight engine runs two passes for each update, the error pass at issue
and the update pass at the gain. Each pass forms one complex product a cycle
from three real products, and the update pass has its own scale multiplier
for R conj(e), so the passes of different updates never share a multiplier.
Every pass visits weight SRAM quarter q 4q cycles after quarter 0, so two
passes can meet on one SRAM only if they meet on quarter 0. The table below
gives the schedule of one UPDATE, with G = T + RT the cycle of its gain
register.

================================================== =============================
Event                                              Cycle
================================================== =============================
Operation registered, head observation popped into T + 1
the d register
w quarter q read for the error pass (or a READ_W)  T + 2 + 4q
Error pass, chain 0 taps 0 to 7 then chain 1       T + 4 to T + 19
e_0 ready, READ_W snapshot complete (``rd_done``)  T + 16
e_1 ready                                          T + 24
Both errors written to the error ring              T + 25 to T + 27
Gain register holds the GAIN, error read back      G
``gain_seen`` to the top                           G + 1
Scale multiplier forms U_0 and U_1                 G + 1 to G + 8
w quarter q read for the update pass               G + 8 + 4q
Update pass, chain 0 taps 0 to 7 then chain 1      G + 7 to G + 22
New quarter q written and queued as beat q         G + 14 + 4q
Beat 0 valid on ``m_wgt`` (isolated update)        G + 19
READ_P snapshot complete (``rd_done``)             G + 4
================================================== =============================

The two-port SRAM holds the output queue in words 0 to 47, as 24 beats of two
64-bit words, and a ring of four errors in words 48 to 51. A beat is written
in two cycles and read in two, and an isolated update's beats leave 4 cycles
apart as they are queued. An error waits for a write cycle that no beat uses,
at most two cycles. At most two errors wait at a time, because each is
written by T + 27 and read at T + RT and issues are at least 17 cycles apart.
The gain's error read takes the read port ahead of the queue, which can delay
one beat by a cycle.

The handshake of the output register is registered. ``m_wgt_tready`` drives
one flop, which records a take, and the output register is loaded again in
the cycle after the take, with ``m_wgt_tvalid`` held at 0 in that cycle.
After a stall the beat that was read meanwhile follows the taken beat by
2 cycles, and later queued beats leave at most one in 3 cycles.

Observations are registered at the port with no enable and move into a
two-entry buffer at the next edge, so an observation accepted in cycle H is
in the buffer from H + 2. ``s_obs_tready`` comes from a register, which is set
for the next cycle only if at most one entry is filled after the current
edge, counting an item that may be accepted at that edge. An accepted item
therefore always finds a free entry.

Issue rules
-----------

The issue rules follow from the schedules, as the table below shows. The
forbidden deltas keep the error-pass read of a new operation off the cycles in
which the single-port weight SRAMs serve an earlier update.

=================================================== ============================================ ========== ==========
Rule                                                Value                                        CMULTS = 2 CMULTS = 3
=================================================== ============================================ ========== ==========
Same-bank spacing of two updates                    max(``BANK_BUSY``, RT + ``W_WRITE`` -        86         72
                                                    ``W_ERR_READ`` + 1)
Spacing after a READ_P to the same bank             ``READP_BUSY``                               49         41
Forbidden delta (update-pass read)                  RT + ``W_UPD_READ`` - ``W_ERR_READ``         58         50
Forbidden delta (w write)                           RT + ``W_WRITE`` - ``W_ERR_READ``            64         56
=================================================== ============================================ ========== ==========

The same-bank spacing is ``BANK_BUSY`` at both values, since the weight
write-back term (65 and 57) is the shorter. A bank is ready when the same-bank
spacing has passed since its last update,
and ``READP_BUSY`` cycles after a READ_P. The forbidden deltas count from
earlier UPDATE operations and hold back an UPDATE or a READ_W, which read w at
T + ``W_ERR_READ``. READ_P and DROP_OBS do not read w and are not subject to
them. In bank-interleaved order neither forbidden delta falls on an issue.
The issues lie at the offsets 0, 17, 34 and 51 in every ``BANK_BUSY`` cycles.
At ``CMULTS`` = 2 two issues are therefore 17, 34, 35, 51, 52, 69 or at least
86 cycles apart, and at 3 they are 17, 21, 34, 38, 51, 55 or at least 72
cycles apart.

Latency and throughput
======================

Round trip
----------

The round trip from issue to the gain at the weight engine is at most 56
cycles and the same for every bank. The table below is the budget for a far
bank, with the steps of ``BANK_LAT`` as the engine schedules them. With
``CMULTS`` units, each unit holds SLOTS = ceil(8 / ``CMULTS``) rows (4 or 3),
and a row takes 8 product cycles. The unit pipeline fetches, forms the 16x16
and 8x16 partial products of each 24x16 multiply in registers, joins them into
the products, combines, sums the row in a register and rounds, so the last
row's pi is ready 13 cycles after its first fetch.

=================================================== ========== ==========
Step                                                CMULTS = 2 CMULTS = 3
=================================================== ========== ==========
Issue register to near bank ``iss_in`` and          1          1
``iss_out`` registers
Near bank ``iss_out`` to far bank ``iss_in``        1          1
SRAM read and unpack into the P register            2          2
Products of the rows before each unit's last,       24         16
8 x (SLOTS - 1)
Last row through the unit pipeline to pi            13         13
Last x^H pi terms, sum and lambda                   3          3
Reciprocal                                          5          5
Far bank ``ret_out`` register                       1          1
Near bank ``ret_out`` register                      1          1
Weight engine gain input register                   1          1
Total (``ROUND_TRIP``)                              52         44
Margin to 56 cycles                                 4          12
=================================================== ========== ==========

The six steps from the SRAM read to the far bank's ``ret_out`` register make
up ``BANK_LAT`` (48 and 40). A near bank's start delay of two cycles replaces
the two cycles of forwarding, so its total is the same.

Bank interval and symbol
------------------------

A symbol of 35.7 us is 35,700 cycles and carries 1536 updates, which is 384
for each bank. In bank-interleaved order the four banks are issued in turn
17 cycles apart, so each bank sees one update every
max(same-bank spacing, 4 x 17) cycles. The table below gives the resulting
figures.

=================================================== ================== ==================
Figure                                              CMULTS = 2         CMULTS = 3
=================================================== ================== ==================
Update interval of one bank (goal at most 90)       86                 72
Last issue after the first                          32,989             27,627
Last weight beat after the first regressor          33,077             27,707
handshake
Margin to 35,700 cycles                             2,623              7,993
=================================================== ================== ==================

The bank sets the interval at both values (86 and 72 against the 68 of four
issue slots). The last issue is the 384th update of bank 3, at
3 x 17 + 383 x interval. The first issue follows the first handshake by A = 5
cycles, and the last beat (beat 3) follows the last issue by RT + B + 12
cycles, with B = 19 (interface specification, section 4). The symbol is
therefore A + 3 x 17 + 383 x interval + RT + B + 12 cycles, which is
5 + 51 + 32,938 + 52 + 19 + 12 = 33,077 at ``CMULTS`` = 2 and
5 + 51 + 27,576 + 44 + 19 + 12 = 27,707 at 3.

An update holds its 4 beats of credit from its issue until the cycle after
its beat 3 is taken, which is RT + B + 14 cycles when the sink does not stall
(85 at ``CMULTS`` = 2 and 77 at 3). In bank-interleaved order at most five
updates fall in that time, so at most 20 of the 24 beats are held and the
credit never delays an issue.

The figures assume that every item lies in a subband and that neither source
nor sink stalls. Ascending subcarrier order is handled correctly but slowly, as
the interface specification (section 3) states.

Bench figures
-------------

The top-level bench prints the figures below, which the top's locked limits
hold as goals. The measured values come from the sign-off bench run
(``signoff run --only bench``) on the RTL of commit 027d53e, at
``CMULTS`` = 2. They are taken from the bench's workload run (one symbol of 1536 updates in
bank-interleaved order), its isolated run and its ascending run.

==================================== ================================================= ========== ========
Figure                               Meaning                                           Goal       Measured
==================================== ================================================= ========== ========
``update_interval_cycles``           mean cycles between issues to one bank, worst     at most 90 86
                                     bank, rounded up
``symbol_cycles``                    first regressor handshake to last weight beat of  at most    33,092
                                     one symbol                                        35,700
``round_trip_cycles``                longest issue-to-gain latency of any bank         at most 56 52
``round_trip_spread_cycles``         longest minus shortest issue-to-gain latency over 0          0
                                     all banks
``isolated_offset_cycles``           handshake to first weight beat of an isolated     A + RT + B 76
                                     update
``ascending_update_interval_cycles`` as ``update_interval_cycles``, ascending order    none       236
``ascending_symbol_cycles``          as ``symbol_cycles``, 72 updates (12 RBs) in      none       5,450
                                     ascending order
==================================== ================================================= ========== ========

When every item is offered without a gap and the sink never stalls, a symbol
takes exactly the 33,077 cycles computed above, and the 72 ascending updates
take 5,435 cycles, which is 447 cycles for each RB as in the interface
specification (section 3). The bench prints 15 cycles more in both runs
because it counts from the handshake of the first regressor after its
preamble, the TLAST pair that the block drops after a reset. The observation
of that pair is dropped by a DROP_OBS issue, and the first update issues 17
cycles after it, which is 20 cycles after its own handshake instead of A = 5.

The issue cycle is not visible at the ports under load, so the two round-trip
figures come from the round-trip monitors (``RT_BANKb``), which the bench reads
at the end of the run. The isolated run ties the monitors to the ports
through the fixed offsets A and B.

Registers
=========

The registers are 32 bits wide at byte addresses on APB and live in the core
domain. The table below gives the map. Bits that no field names read 0 and are
ignored on write.

========= ============== ========= ============ =====================================================
Address   Name           Access    Reset        Fields
========= ============== ========= ============ =====================================================
0x000     ``ID``         RO        0x53494301   identification
0x004     ``STATUS``     RO, W1C   0x00000001   [0] core reset seen (sticky, W1C), [1] tag mismatch
                                                seen (sticky, W1C), [2] readout busy (RO), [3]
                                                readout done (RO)
0x008     ``LAMBDA``     RW,       0x0000FD71   [15:0] L
                         shadow
0x00C     ``P_INIT``     RW        0x00000100   [15:0] D
0x010     ``SUBBAND0``   RW,       0x000001FF   [8:0] first RB, [24:16] last RB of carrier 0
                         shadow
0x014     ``SUBBAND1``   RW,       0x000001FF   as ``SUBBAND0``, carrier 1
                         shadow
0x018     ``CTX_RESET``  WO        none         [7:0] ctx, [8] all contexts
0x01C     ``READOUT``    RW        0x00000000   [7:0] ctx, [8] 0 = P, 1 = w
0x020     ``RT_CLEAR``   WO        none         any write clears the round-trip monitors
0x024     ``ERR_COUNT``  RO, write 0x00000000   [15:0] tag mismatches, saturating at 0xFFFF
                         clears
0x030+4b  ``RT_BANKb``   RO        0x00000000   [7:0] shortest, [15:8] longest issue-to-gain
                                                latency of bank b = 0 to 3, [31] seen since clear
0x080+4k  ``READ_DATA``  RO        0x00000000   word k = 0 to 31 of the readout snapshot
========= ============== ========= ============ =====================================================

The reset value of ``LAMBDA`` is lambda = 0.99001 and that of ``P_INIT`` is
D = 1.0. The reset value of each ``SUBBAND`` has last < first, which is an
empty subband, so no update runs after a core reset until software programs a
subband.

Some writes are rejected. A rejected write completes with PSLVERR = 1 and
changes nothing. The table below gives the rules.

================== ==============================================================
Register           Write rejected when
================== ==============================================================
``LAMBDA``         L < 0x8001
``P_INIT``         D = 0 or D > 4095
``SUBBAND0/1``     last >= first and last - first > 127
``READOUT``        a readout is busy (``STATUS[2]`` = 1)
``ID``,            always (read-only)
``RT_BANKb``,
``READ_DATA``
any address        it is not in the map, or ``apb_paddr[1:0]`` is not 0
================== ==============================================================

A rejected read gives PSLVERR = 1 with data 0. A read is rejected at an
address outside the map, at an address with ``apb_paddr[1:0]`` not 0, and at
the write-only registers ``CTX_RESET`` and ``RT_CLEAR``.

Shadow registers read back the last written value. ``LAMBDA`` and the two
``SUBBAND`` registers copy to their active values together when the item that
carries the regressor TLAST leaves the issue stage (issued, consumed or
dropped), and that item still uses the old values. When a carrier's active
range changes, its 128 valid bits are cleared. ``P_INIT`` is not shadowed and
applies from the next issue. A ``CTX_RESET`` write clears the valid bit of the
context, or all 256 bits when [8] is set, so the next issue of it is fresh.

A ``READOUT`` write sets ``STATUS[2]`` and clears ``STATUS[3]``. When the
snapshot is complete, ``STATUS[2]`` clears and ``STATUS[3]`` sets. For P, word
k is bits [32k+31:32k] of the packed 1024 bits. For w, words 0 to 15 are the
taps in packing order and words 16 to 31 read 0. ``READ_DATA`` reads 0 after
a core reset and is undefined while a readout is busy.

A round-trip monitor records the latency from the issue of an UPDATE to its
gain at the weight engine, which is ``ROUND_TRIP`` for every bank when the
design is correct. After a core reset or an ``RT_CLEAR`` write, [31] is 0 and
[15:0] read 0. The first gain of a bank sets [31] and both fields, and every
later gain lowers the shortest or raises the longest field.

Resets
======

The core reset ``rst_n`` and the APB reset ``presetn`` are active low. Each is
asserted asynchronously at the stream handshakes and released through a two-flop
synchronizer in its own clock, and each is also synchronized into the other
domain. Registers use the synchronized resets synchronously, because no ASAP7
scan flop has an asynchronous reset. Data-path registers that need no reset
get none.

``s_reg_tready``, ``s_obs_tready`` and ``m_wgt_tvalid`` are gated by the raw
``rst_n`` as well as by the synchronized reset. They are low from the cycle in
which ``rst_n`` falls, so no stream handshake completes into logic that is in
reset. The weight engine has its own port ``rst_raw_n`` for that gating. The
partitions get the top's synchronized core reset as ``rst_n`` and register it
once at their boundary.

What each reset does
--------------------

The table below gives what each reset alone does.

============ ===========================================================================
Reset        Effect
============ ===========================================================================
``rst_n``    All core state returns to reset. Both subbands are empty, ``LAMBDA`` and
             ``P_INIT`` return to their reset values, every valid bit is 0, the skid
             buffer, observation buffer and output queue are empty, operations in flight are
             abandoned and ``STATUS[0]`` is set. A weight packet under way ends without
             TLAST. The APB half of the crossing is cleared, and APB transfers complete in
             2 cycles with PSLVERR = 1 while the core is in reset as seen in ``pclk``. After release, both streams drop items up to and
             including their next TLAST.
``presetn``  The APB half of the crossing is idle and the core half is cleared. The
             registers and all other core state are kept, and the streams run on.
============ ===========================================================================

SRAM contents are kept through a reset but are not used, because every
context is fresh afterwards.

Minimum length
--------------

Each reset must be asserted for at least 3 ``pclk`` cycles (30 ns). The length
is set by the slowest clock that must see the reset, ``pclk``, and by the APB
crossing, for the reasons below.

- A pulse of 30 ns contains at least two ``pclk`` edges with full setup and
  hold margin, whatever the phase. The two-flop synchronizers of ``presetn``
  and of ``rst_n`` in the ``pclk`` domain therefore hold their output asserted
  for at least one full ``pclk`` cycle, even when the first stage goes
  metastable at both ends of the pulse. One cycle clears every synchronous
  register of the ``pclk`` domain.
- In the ``clk`` domain the same pulse is 30 cycles. The core needs 2 cycles
  for its synchronizer, 1 for the partition boundary register and 1 to clear
  its registers, and its pipelines hold no state that takes longer, since
  every operation in flight is abandoned by clearing its valid bits.
- The crossing is a request toggle and an acknowledge toggle through two-flop
  synchronizers without reset. The ``pclk`` half holds its request toggle at 0
  while either reset is seen in ``pclk``. The core half is held in reset by
  that same condition, passed through one ``pclk`` register and a ``clk``
  synchronizer, so it leaves reset after the ``pclk`` half, and it clears its
  acknowledge toggle at least one ``pclk`` cycle before the ``pclk`` half can
  complete a transfer. With a pulse of 3 ``pclk`` cycles, both synchronizers
  have therefore flushed to the reset values before either half acts on them,
  and neither half sees a stale toggle.

Both resets may be asserted together, in any order and overlap. A reset shorter
than 30 ns is not supported.

Modes and test
==============

The design has two modes, which the table below defines.

========== ============ ============= ===============================================
Mode       ``scan_en``  ``test_mode`` Clocks
========== ============ ============= ===============================================
``func``   0            0             ``clk`` 1.0 GHz, ``pclk`` 100 MHz
``shift``  1            1             ``clk`` and ``pclk`` both shift at 100 MHz
========== ============ ============= ===============================================

Every flop is on a scan chain except the first stage of each synchronizer. A
chain stays within one clock domain and one level, so no chain needs a lockup
latch. The RTL of each level has the scan ports and ties ``scan_out`` to 0,
and the flow stitches the chains. The top has 7 chains, which the table below
lists. The banks and the weight engine have one chain each, which the top
connects to its own ports.

======= ============================== ===========
Chain   Flops                          Clock
======= ============================== ===========
0       top logic                      ``clk``
1       top logic (APB half)           ``pclk``
2 to 5  ``u_bank0`` to ``u_bank3``     ``clk``
6       ``u_weight``                   ``clk``
======= ============================== ===========

``rst_n`` and ``presetn`` are held high during shift. The SRAMs are not
scanned.

Clocks
======

The core clock ``clk`` runs at 1.0 GHz. It is signed off for setup at SS,
0.63 V, 100 C and for hold at FF, with 30 ps setup uncertainty, 10 ps hold
uncertainty and 5% OCV derates on cells and nets. The APB clock ``pclk`` runs
at 100 MHz and is asynchronous to ``clk``. The only paths between the two
domains are the reset synchronizers and the APB crossing, whose request
fields are held stable while their toggle crosses.

Clock gates are the kit's integrated clock gate cells behind
``sic_clock_gate``, with the test enable driven by ``test_mode | scan_en`` of
the level, so every gate is open in ``shift``. Each SRAM has its own gate,
which opens only in the cycles in which the SRAM is accessed.

The SRAM Liberty views ask for 50 ps of hold on every input, which at the
fast corner would put hold buffers on about 4,900 SRAM inputs (4,240 in the
banks and 700 in the weight engine). Each SRAM's clock is therefore taken about
50 ps ahead of the clock of the registers that drive it, which the setup slack
of those paths allows. This figure rests on the typical-only SRAM Liberty
views and is an estimate. The SRAMs are timed with a 10% derate for that
reason.

Port registers of every level share one mean clock arrival within 30 ps. The
top's tree delivers ``clk`` to each partition pin earlier than to its own
registers by that partition's insertion delay, so that the budgets of
section 9.7 add up across the levels.

Floorplan
=========

Die and row
-----------

The die is a strip of 6.0:1, 976.59 x 163.08 um, set by the downlink
precoder to the north and the uplink FFT and canceller to the south. The
partitions stand in one row. From west to east they are ``u_bank0`` (far),
``u_bank1`` (near), the centre column, ``u_bank2`` (near) and ``u_bank3``
(far). The centre column holds ``u_weight`` in its south part, over the
observation and weight pins, and the top logic in the 31 um above it, under
the regressor pins and level with the banks' bus band. The west banks are
mirrored (MY), so that every bank has its inner edge towards the centre.

The width and height follow from the partitions, as the table below shows.
The row stands 5.4 um inside the core on the west, east and south: the outer
banks' far ports and the weight engine's stream ports are reached through
those strips, which at 1.08 um had no routing capacity.

======================================== ==========
Item                                     um
======================================== ==========
Four banks, 183.6 each                   734.4
Centre column (weight engine)            187.11
Four channels of 10.8                    43.2
Row margins at the short edges, 5.4 each 10.8
Core margins, 0.54 each                  1.08
Width                                    976.59
Bank height                              146.34
Top channel along the north side         10.26
Row margin at the south                  5.4
Core margins, 0.54 each                  1.08
Height                                   163.08
======================================== ==========

The top channel carries ``clk``, the resets, APB, scan and the straps. The
channels between partitions are at most 12 um wide and carry no bus along
them. The buses cross them straight from one partition edge to the facing
edge.

Partition sizes
---------------

Each partition's core area is the cell area plus the macro area, over the
utilisation at RTL freeze. The plan's estimate of 0.155 um^2 a cell gave
150 x 120 um for the bank and 170 x 100 um for the weight engine; the
synthesized netlists have 2.8 and 1.8 times the planned cells, so the
outlines were sized from the synthesized and placed cell areas instead. The
table below gives the outlines at RTL freeze and the utilisation that the
placement check reads on them (place-r9 and place-r11).

================================ ==================== ====================
Item                             Bank                 Weight engine
================================ ==================== ====================
Synthesized cells                61,997               35,088
Macros                           4 x 33.25 x 46.80    4 x 16.72 x 84.00,
                                                      1 x 8.36 x 28.00
Macro area                       6,224 um^2           5,852 um^2
Utilisation target               54%                  52%
Die                              183.6 x 146.34 um    187.11 x 115.02 um
Core                             182.52 x 145.26 um   186.03 x 113.94 um
Core area                        26,513 um^2          21,196 um^2
Utilisation, placed              54.9%                51.7%
================================ ==================== ====================

Utilisation is the area of standard cells, taps and macros over the core area,
on the placed database.

Bank
----

The four SRAMs of a bank stand in two columns of two at its south, 93.6 um
tall. Their M4 pins are on one vertical edge, so the west column is placed MY
and the east column R0, and the pins of both face a central logic spine of
83.5 um, which holds the engine. Each SRAM has 521 signal pins along 46.80 um
of edge. The 26 um band along the north edge carries the issue and return
buses straight across the bank, above the SRAMs (93.6 + 26 = 119.6 um). The
bus ports sit in that band, ``iss_in`` and ``ret_out`` on the inner edge and
``iss_out`` and ``ret_in`` on the outer edge. Clock, reset, scan and straps
are on the north edge.

Bus band
--------

The band is sized by the 602 wires that cross it (300 of ``iss_*`` and 302 of
``ret_*``), and by the 602 ports on each of the inner and outer edges. Ports on
a vertical edge and wires that run east and west use the horizontal layers.
M2 serves the cells in the band, so the buses use M4 (48 nm pitch) and M6
(64 nm pitch). These pitches are the same as those of the vertical layers M5
and M7. The table below gives the track count.

=================================== ==========
Item                                Value
=================================== ==========
M4 tracks per um (48 nm)            20.8
M6 tracks per um (64 nm)            15.6
Tracks in 26 um                     947
Bus wires                           602
Share of the band's tracks          64%
=================================== ==========

A third of the tracks stays free for the band's own registers, the M6 supply
straps and pin access. A band of 17 um would hold the buses only at every
track, and one of 33 um would be needed for a port on every second track.

Weight engine
-------------

The weight engine's four 84 um tall SRAMs stand in two mirrored pairs around
its datapath (2 x 33.44 um), and the delay SRAM stands beside the error logic.
The remaining 16 um of height and 103 um of width hold the datapath and the
snapshot buffer. The bus inputs (``wiss_*`` and the two
``ret_*`` buses, 872 bits) and the signals to the top are on its north edge,
and the stream ports on its south edge. SRAMs keep R0 or MY, so their M4 pins
stay on a vertical edge.

Pins
----

The top's pins are placed by edge, as the table below gives. Pins on the north
and south edges use the vertical layers M5 and M7, and pins on the west edge
the horizontal layers M4 and M6.

================================ ========================== =====
Group                            Edge                       Pins
================================ ========================== =====
Regressor stream                 north, middle third        276
``clk``, ``rst_n``               north, centre              2
Observation stream               south, middle third        84
Weight stream                    south, middle third        141
APB, ``pclk``, ``presetn``       west                       83
Test, chains 0, 1 and 6          west                       8
Scan, chains 2 to 5              north, over each bank      8
================================ ========================== =====

The middle third of a long edge is 277 um, so the regressor pins have about
1 um each, which is 20 tracks of M5. Each bank chain's two ports stand on the
north edge over the bank's own scan pins, so that the scan feed in the
functional mode is one wire across the north channel instead of up to 750 um
of the strip.

Port budgets
------------

The top's budgets are 500 ps for regressor inputs, 450 ps for observation
inputs, 450 ps for weight outputs and 4 ns for APB, each counted from the mean
clock arrival. The partitions' budgets are derived from them and from the wire
lengths of the floorplan. A top path from a die pin to a partition pin is at
most about 20 um with one buffer, which is allowed 50 ps. A path between two
partitions is one wire across a channel, or at most about 120 um of the top.
The rule is that every partition port meets a register within one wire of the
port. Of the 970 ps that the setup uncertainty leaves, each partition then
keeps 320 ps for its register and the wire to its pin, and the top wire
between two partitions gets 330 ps, which an external delay of 650 ps on each
side gives. The table below gives the budgets of the partitions' constraints
(input delay for inputs, output delay for outputs) and what each port group
meets at the port.

Hold is budgeted only at the bank's bus ports. A bank's ``iss_out`` and
``ret_out`` data stay valid at least 40 ps after the mean clock arrival, and
its ``iss_in``, ``ret_in``, ``rst_n``, ``bank_id`` and ``far`` inputs count on
those 40 ps (minimum input delay 40 ps, minimum output delay -40 ps). The top
meets the same 40 ps at the inputs that its own registers drive. Every other
port has a minimum delay of 0. With 0 at the bank's inputs as well, the issue
inputs took three hold buffers each across the bank and missed setup by 34 ps
(route-r4).

================================ ====== ===== ========== ================================== ==============================================
Ports                            Level  Dir   Budget     Derivation                         At the port
================================ ====== ===== ========== ================================== ==============================================
``s_obs_*``, ``m_wgt_tready``    weight in    500 ps     top 450 ps + 50 ps of top wire     one flop each, ``s_obs_tvalid`` and
                                                                                            ``m_wgt_tready`` through one AND gate
``s_obs_tready``, ``m_wgt_*``    weight out   500 ps     top 450 ps + 50 ps of top wire     registers, ``s_obs_tready`` and
                                                                                            ``m_wgt_tvalid`` through one AND gate with
                                                                                            the resets
``wiss_*``                       weight in    650 ps     320 ps in each partition, 330 ps   issue register, ``wiss_valid`` enabling 11
                                                         of top wire                        flops and the regressor clock gate
``retw_*``, ``rete_*`` fields    weight in    550 ps     near bank 320 ps + 230 ps of top   gain input register behind its 2:1 select
                                                         wire
``retw_valid``, ``rete_valid``   weight in    550 ps     as the return fields               not met: select and enable of all 302 gain
                                                                                            input flops
outputs to the top               weight out   650 ps     as ``wiss_*``                      registers (``obs_head_*``, ``beat_taken``,
                                                                                            ``gain_*``, ``rd_done``)
``rd_addr``                      weight in    200 ps     top register within 40 um          not met: 32-to-1 word select of flops
``rd_data``                      weight out   250 ps     top register within 40 um          not met: combinational from ``rd_addr``
``rst_raw_n``                    weight in    1 ns, no   top reset pin before its           not met: gates ``s_obs_tready`` and
                                              hold       synchronizer                       ``m_wgt_tvalid`` directly
``iss_in_*``                     bank   in    650 ps     as ``wiss_*``                      input and forward registers, not met in
                                                                                            route-r1 (116 to 181 um from the pins)
``iss_out_*``                    bank   out   650 ps     as ``wiss_*``                      forward register
``ret_in_*``                     bank   in    650 ps     as ``wiss_*``                      not met: ``ret_out`` register at the inner
                                                                                            edge, across the bank and a 2:1 select
``ret_out_*``                    bank   out   650 ps     as ``wiss_*``                      return register
``rst_n``, ``bank_id``, ``far``  both   in    650 ps     as ``wiss_*``                      boundary register
``scan_in``, ``scan_out``        both   in,   500 ps     test ports on ``clk``              first and last flop of the chain
                                        out
``scan_en``, ``test_mode``       both   in    500 ps     test ports on ``clk``              not met: every clock gate, and ``scan_en``
                                                                                            every flop after scan insertion
================================ ====== ===== ========== ================================== ==============================================

The table rests on the RTL and on the synthesized netlists, in which OpenSTA
gave the cells between each port and its registers and each port's fan-out,
and on the placement of the bank's route-r1 layout. The slacks below were
read with OpenSTA on the extracted layouts (bank route-r1, weight engine
route-r2) with the functional constraints at SS. The weight engine's layout
predates the stream-port change of commit 027d53e, so it is not read for the
stream ports. The ports that do not meet the rule are the following.

- ``ret_in`` enters at the bank's outer edge, and the ``ret_out`` register
  stands at the inner edge, so the path crosses the whole bank (about 150 um
  and a 2:1 select). The 650 ps budget leaves it 320 ps, and on route-r1 it
  holds with 3.7 ps at the return register's clock gate and 14.9 ps at its
  data inputs.
- The weight engine's gain input register takes the west bus when
  ``retw_valid`` is 1 and the east bus when ``rete_valid`` is 1, so each valid
  drives the select and enable of all 302 flops through a buffer tree (5 and
  6 cells deep in the synthesized netlist). With a 650 ps budget,
  ``retw_valid`` held with 7.4 ps on route-r2 and ``rete_valid`` missed
  setup by up to 22.2 ps on 102 endpoints, and the engine's global route of
  the stream-port change read -37 ps there. The near banks' return registers
  face these pins across the 10.8 um channel, so the top wire needs far less
  than a bus port's 330 ps, and the budget is 550 ps, which leaves 420 ps
  inside the engine.
- ``iss_in`` has no logic before its registers, but the placer put the input
  register beside the forward register at the outer edge, 116 to 181 um from
  the inner-edge pins. On route-r1 these paths are 7 of the 9 register
  endpoints that miss setup, worst -13.8 ps from ``iss_in_x[0]`` to
  ``issue_x_q[0]``.
- The snapshot read from ``rd_addr`` to ``rd_data`` is a 32-to-1 word
  multiplexer of flops, which has 520 ps between its two budgets. Its top
  registers stand within 40 um of the pins, so each end needs only a
  clock-to-output or a setup time and one wire. With 270 ps between the
  budgets, the placed weight engine missed the path by 44 ps (place-r8), all
  of it in the pin wires and the multiplexer. On route-r2 it misses by 3.7 ps.
- ``rst_raw_n`` gates the stream handshakes at once, as section 6 requires. It
  is bounded by a maximum delay of one period and has no hold check.
- ``scan_en`` and ``test_mode`` are constant in each mode and are set by case
  analysis in the sign-off constraints, so sign-off does not time their
  fan-out.

``s_obs_tready`` is its ready register ANDed with the synchronized reset
register and the raw reset, and ``m_wgt_tvalid`` is the output register's
valid ANDed with the inverted take flop and the same two resets. Both count as
driven from a register, because section 6 requires the raw reset at these
ports.

Power grid and IR drop
----------------------

Partitions route signals on M1 to M6, and their supply pins are their M6
straps. The top routes signals on M1 to M7 in its own area and on M7 over the
partitions, and carries power on an M8 and M9 mesh that drops onto the
partition straps. For the top's IR analysis the supply is fed at points on M9
on a 40 um grid, which stand for the chip grid above. The top's M7, M8 and M9
straps stand every 10 um; at 20 um the drop at the weight engine reached 2.5%
(top-f2). A partition's rails get vias to M5 up to 0.54 um from an SRAM, the
placement rows' own halo, so that the first row over an SRAM is fed along its
whole length.

The static drop of the two levels adds, so the requirement's 3% of the supply
is shared out, as the table below gives. Macro power for IR is 3 mW for each
64x256, 4 mW for each 256x128 and 2 mW for the two-port SRAM at full
activity, added to what their Liberty states.

==================== ========== =========== =============================
Level                Share      At 0.70 V   Macro power for IR
==================== ========== =========== =============================
Top                  2.0%       14 mV       from the partitions
Bank                 1.0%       7 mV        12 mW
Weight engine        1.0%       7 mV        18 mW
==================== ========== =========== =============================

Budgets
=======

The table below lists the budgets that each level is held to.

================================== ============ ============ =============
Item                               Top          Bank         Weight engine
================================== ============ ============ =============
Planned cells, placed              10,000       22,000       20,000
Locked ``cells`` (twice the plan)  20,000       44,000       40,000
Utilisation at RTL freeze          outline      54%          52%
Static IR drop per rail            2.0%         1.0%         1.0%
SLVT share of cells                at most 25%  at most 25%  at most 25%
Signal layers                      M1 to M7     M1 to M6     M1 to M6
================================== ============ ============ =============

The SLVT share is counted at each level on its placed database.

Area and power recovery
=======================

This chapter is the plan for release 1.1: the same block at the same
function, clocks, latency and interfaces, with fewer cells, less area and
less power. Release 1.0 stays buildable from its tag.

Cause
-----

The cell table of section "Design" gives the cause. The logic between the
multipliers' operand and product registers is 29,756 of the bank's 61,997
synthesized cells and 15,832 of the weight engine's 36,665. Synthesis maps
every product to radix-4 Booth form, and ABC then maps the partial products,
the carry-save trees and the final adders as plain logic for speed, at 6.6
to 7.0 cells for each partial-product bit. The kit has a full adder cell
(``FAx1``, 0.204 um^2), which a 3:2 compressor needs once; as plain logic
for speed, the same compressor took two to three XOR and majority cells and
their buffers.

Multiplier mapping
------------------

The RTL stays as it is. Synthesis changes in three steps, all in the flow's
synthesis scripts:

1. Before Booth mapping, each product whose output feeds only registers
   moves into a module of its own, ``sic_multipliers_N``, one for each unit.
   Registers and operand selection stay where they are, so the registers
   keep their names. A product that feeds more arithmetic in the same cycle
   stays with it, so that ABC can still merge the two: the only one is the
   reciprocal's Newton step, whose product is subtracted before its
   register (place-r17 read -90.2 ps there with the product moved).
2. After Booth mapping, the full adders of the moved products' carry-save
   trees become ``FAx1`` cells, which ABC then keeps. The cell gives both
   outputs inverted, and inverting all three inputs of a full adder inverts
   both its outputs. The tree's levels therefore alternate between a kind
   that takes its inputs as they are and a kind that takes them inverted,
   and the inverter pairs on an edge between the two kinds cancel. Only an
   edge that skips a level keeps an inverter. A bit with a constant input
   stays plain logic.
3. ABC maps the multiplier modules with the flow's second script, whose
   ``map`` command maps for delay with area recovery; every other module
   keeps the flow's default script, as in release 1.0. ABC sees the
   ``FAx1`` cells as boundaries, so it maps the partial products and the
   final adders as separate short paths. With the default script the final
   adders came out as ripple chains of majority gates (587 ps on the worst
   path of one multiply-accumulate unit); with the second script they are
   log-depth (about 240 ps).

Yosys's Booth mapping recodes the wider operand. Where the other operand is
much narrower (the weight engine's update products of 24 or 25 by 8 or 9
bits, and the banks' 9 by 16 bit products), recoding the narrow one would
halve the rows and shorten the tree by two levels. That step is not taken
yet, since no proof that a recoding of the project's own equals the product
finished within 15 minutes (runs record, section "Multiplier mapping").

The pipeline stays as in release 1.0. No stage moves.

One unit first
--------------

A multiply-accumulate unit of the bank (``sic_bank_cmac``, with its eight
multiplies of 16 x 16 and 9 x 16 bits) was synthesized alone with the
level's settings, then buffered without wires by the resizer and timed at
SS against a 1,000 ps clock with no uncertainty. The runs record gives the
runs (section "Multiplier mapping").

====================================== =========== ========= ================
Mapping                                Cells       Area      Worst setup at
                                                   (um^2)    SS, no wires
====================================== =========== ========= ================
Release 1.0                            18,023      2,079.7   -41.7 ps
Full adder cells, one ABC call         14,172      1,721.5   -377.7 ps
Own module, default script             16,714      1,972.4   -224.0 ps
Own module, second script (adopted)    14,734      1,811.2   -24.9 ps
====================================== =========== ========= ================

Expected cells and area
-----------------------

The table below gives each unit's synthesized cells and standard-cell area in
release 1.0 and with the adopted mapping (run synth-m2). A unit's count
includes its multiplier module.

=============================== ================ ================ =============== ===============
Unit                            Cells, 1.0       Cells, 1.1       Area, 1.0       Area, 1.1
                                                                  (um^2)          (um^2)
=============================== ================ ================ =============== ===============
Bank ports and straps           3,106            3,103            469.8           470.7
Engine sequencer and P          8,036            7,996            1,031.9         1,019.4
Multiply-accumulate unit 0      17,718           14,668           2,044.9         1,806.7
Multiply-accumulate unit 1      18,307           14,865           2,129.8         1,833.7
Scalar chain, own               9,540            8,644            1,136.1         1,077.2
Reciprocal                      5,290            4,711            586.4           548.1
Clock gates and SRAM wrappers   in the units     63               in the units    16.5
Bank, total                     61,997           54,050           7,398.9         6,772.3
Weight engine, own              3,974            4,010            465.4           473.4
Observation buffer              1,056            830              162.5           131.2
Error pass                      8,179            7,269            1,001.9         930.9
Update pass                     18,121           15,568           2,111.0         2,013.4
Error ring and output queue     1,881            1,858            248.1           247.4
Readout snapshot                3,454            3,451            515.0           509.6
Clock gates and SRAM wrappers   in the units     26               in the units    5.6
Weight engine, total            36,665           33,012           4,504.0         4,311.5
=============================== ================ ================ =============== ===============

The moved products' logic is 17,782 cells in the bank and 11,503 in the
weight engine, against 29,756 and 15,832 for all products in release 1.0.
The bank ends 12.8% and the weight engine 10.0% below release 1.0 in cells,
and 8.5% and 4.3% in area. Areas are the Liberty areas of the standard cells
and leave out the macros. Cells fall more than area, since one full adder
cell replaces two or three smaller ones. Both levels stay above the aims of
release 1.1 (at most 44,000 and 28,000 cells). Two further mappings were
tried and left out: ABC without its own buffering (3,323 buffers in the
bank's netlist), which lowered the synthesized count but raised the placed
one, and the second ABC script for every module, which raised both (bank
59,764 cells). After three attempts the aims stay open with the figures of
the adopted mapping. What is left untouched is the operand selection of
the multiply-accumulate units and the inverters on tree edges that skip a
level (636 bit edges in the bank and 438 in the weight engine keep one).

Outlines
--------

Each partition keeps its utilisation target (bank 54%, weight engine 52%) on
the placed standard-cell area of the new netlist. The SRAM columns, the
bank's 26 um bus band and the weight engine's 31 um strip keep their sizes,
so a partition keeps its height and its width follows the area. The top
keeps its strip of about 6:1, its channels of at most 12 um, its pin edges
and the middle thirds of its edges; its width is the sum of the new
partition widths, channels and margins as in section "Die and row". The new
outlines are set from the first placement of the new netlists, which is run
on the release 1.0 outlines so that its slack compares with place-r15 and
place-r14. On the placed cell area of synth-m2 (place-r20 and place-r21, taps
included) the outlines come out as the table below gives. Widths are whole
sites; the bank keeps its width a multiple of the 5.4 um strap pitch.

=================================== ===================== =====================
Item                                Bank                  Weight engine
=================================== ===================== =====================
Placed cell area, synth-m2          7,618 um^2            4,955 um^2
Macro area                          6,224 um^2            5,852 um^2
Utilisation on the 1.0 outline      52.2%                 51.0%
Die, release 1.0                    183.6 x 146.34 um     187.11 x 115.02 um
Die at the target                   178.2 x 146.34 um     183.384 x 115.02 um
Utilisation on that die             53.8%                 52.0%
=================================== ===================== =====================

With those partitions the top is 951.264 um wide (5.83:1) in place of
976.59 um, with the channels and margins of section "Die and row". The
locked die-area goals are maxima, which smaller outlines meet; the top's
new width is a change of the integration datasheet. On these outlines the
bank placed at -6.8 ps and the weight engine at -3.8 ps at SS (place-r23,
place-r24), and both routed globally without overflow.

Top hold buffers
----------------

Top-f5 carries 5,648 hold buffers in 15,697 placed cells. On a successor's
tree stage more than half of them feed scan links (2,956 of 5,228 in
top-t7): the top's chains are stitched by placement, and at the stage's
25 ps margin every link took a buffer or a chain of them. Scan links are
therefore repaired last, at every level, to a margin of their own
(``SIC_SCAN_HOLD_MARGIN``, 5 ps), both after the tree and after global
routing, where the flow's own repair would otherwise repair them again to
the stage's margin. That left 2,926 on the same placement (top-t6).

Most of the rest serve the input ports. Their hold budget counts from the
register whose clock arrives nearest the mean at every corner, and a path
from a port referenced to a register's clock gets no clock reconvergence
credit, so the 5% derates on the shared trunk count in full (about 20 ps
at FF). The budget stays as the integration datasheet gives it. The
top's hold repair uses the kit's hold cells (``HB4xp67``), each about the
delay of three or four ``BUFx2`` at FF, which took the same tree stage to
1,838 cells (top-t8). The top's tie cells, one for each constant bit after
synthesis, are shared by loads within 10 um (677 to 94).

ECO routing
-----------

The incremental detailed routing of the ECO stage stopped on pins without
access points (DRT-1231) on nets that the ECO did not touch, so the weight
engine's ECO needed a second attempt and the bank's routed every net again.
The cause is a kept wire that the first detailed routing cut on a gcell
line through a pin's shape, which the incremental routing takes for a pin
contact. The ECO now routes every such net again, and the bank's ECO routes
only what it changes: both of eco-b7's rounds finished clean at the first
attempt.

Checks of the new netlists
--------------------------

``make check-multipliers`` proves each synthesized multiplier module equal to
the same module as booth.tcl left it before the full adders were mapped,
with ABC's combinational prover on a miter of the two and the cells' Liberty
functions. The module has no register, so the proof is complete for it. The
bench runs on the synthesized netlists (sign-off's gate-level simulation)
before a placement is judged. Scan insertion is unchanged: flops are swapped
at the floorplan and chains stitched at placement, after synthesis, and the
multiplier modules hold no flop. Scan flush, shift hold at FF, flat timing,
the port budgets, the round trip of each bank, power and static IR drop are
read again in ``make signoff`` on the release 1.1 layouts, and power is
compared with release 1.0 level by level.

Judgement and release
---------------------

Each change is judged at placement for the partitions (against place-r15,
bank -4.9 ps, and place-r14, weight engine -2.3 ps) and at the tree stage
for the top (against top-f5), and a level is routed only with setup nearly
met and no global-route overflow. Release 1.1 is one ``make signoff`` from
a clean checkout and an empty build folder, ``signoff run --release`` at
every level, ``make handoff`` and ``make views``, on one commit.

Memories
========

The 21 macros are the kit's SRAMs behind the project's wrappers, as the table
below lists. The kit ships no usable simulation model for them, so the project
has its own. It reads one cycle after the clock edge that samples an access
without write, holds the data until the next read, returns the old word on a
write, and writes the new word without merging the old one.

=================== ======================= ============== ========================= ==============
Macro               Wrapper                 Size (um)      Use                       Per level
=================== ======================= ============== ========================= ==============
fakeram7_64x256     ``sic_sram_64x256``     33.25 x 46.80  a quarter of P for 64     4 per bank
                                                           bank contexts
fakeram_256x128     ``sic_sram_256x128``    16.72 x 84.00  a quarter of w for 256    4 in the
                                                           contexts                  weight engine
fakeregfile_64x64   ``sic_sram_2p_64x64``   8.36 x 28.00   a priori error ring and   1 in the
                                                           output queue, two-port    weight engine
=================== ======================= ============== ========================= ==============

The two-port SRAM holds a ring of four a priori errors (64 bits each, words
48 to 51) between the error pass and the gain, and the output queue of 24
beats (words 0 to 47), as section 3.4 describes. The observations pass a
port register and wait in a two-entry buffer of flops, since the error is
formed at issue.

Changes against the plan
========================

The table below lists where this specification departs from the plan and why.

=================================== ==================================== ==================================================
Change                              Plan                                 Reason
=================================== ==================================== ==================================================
Directional forgetting (section     P divided by lambda, left out when   Under one-layer traffic the trace rule switched
2.2, step 5), trace rule kept as    the trace would exceed 8D            forgetting off for good. Forgetting along pi only
a bound (step 6)                                                         keeps unexcited directions as they are.
``LAMBDA_INV`` register dropped     lambda and its reciprocal            P is never divided by lambda.
Symbol number in TUSER [16:13],     13-bit tag, both streams dropped     Resynchronisation could pair regressors and
TUSER 17 bits                       to the next TLAST                    observations of different symbols. The older
                                                                         stream is dropped.
D at most 4095, RESTART when s < 0  D bounded only by the format         Saturating single entries made P indefinite.
Dithered rounding, diagonal at      rounding to nearest                  16-bit rounding stopped small entries from
least 1                                                                  growing.
Lambda and D on the issue bus,      shadow registers applied at the      A lambda change reached updates in flight.
switch when the TLAST item leaves   next TLAST, wires into the banks
the issue stage
One atomic READ_P returning 4       four READ_P operations, one for      A readout under traffic could mix two versions
beats into a snapshot buffer        each quarter                         of P.
Dithered rounding of the weight     rounding to nearest                  Increments below half an LSB were lost, so the
update (section 2.4)                                                     weights stopped short of a new leakage channel
                                                                         under one-layer traffic.
Dither of both updates from the     none                                 A count of all updates gave each context a
update's symbol number and                                               fixed part of the LSB in the interface's stream
subcarrier pair (section 2.2)                                            order, and the weights settled tens of LSB away
                                                                         from the channel.
Own multipliers for the error pass  two multipliers shared by both       Passes of different updates never compete for a
and the update pass, each forming   passes in 33 product slots           multiplier. The quarters 4 cycles apart leave
one complex product a cycle, with                                        one complex product a cycle in each pass, and
w quarters visited 4 cycles apart                                        ``W_UPD_READ`` becomes 8.
Error ring of four words and        error delay of 64 slots addressed    About 3,000 fewer cells than a queue of 16 beats
output queue of 24 beats in the     by a free-running slot counter,      in flops, and the credit no longer delays the
two-port SRAM                       output queue in flops                bank-interleaved order.
Seven scan chains, one for each     partition chains joined with         No chain crosses a clock domain or a level, and
level and clock domain              lockup latches                       each chain can be shifted alone.
=================================== ==================================== ==================================================
