===================
Waxahachie-SIC runs
===================

.. sectnum::
   :suffix: .

Run table
=========

The table below lists the flow runs that decided something, in order. WNS and
TNS are setup figures at the SS corner in the functional mode, read after the
placement-stage timing repair of ORFS, with 5% derates, 10% on the SRAM
macros and 30 ps of setup uncertainty. No run has reached the clock tree, so
hold, overflow and DRC are not reached (n/r). Cells are the synthesized count
(Yosys with the kit's cells, before the scan swap, repair and taps) unless
marked p (placed). Figures that were not taken are marked n/m. Every figure
rests on the typical-only SRAM timing views and is an estimate.

============ ========= ======================== ======== ======== ======== ======== ======== ====== ======== ===============
Run          Commit    Level and change         Stage    WNS (ps) TNS (ns) Hold     Overflow DRC    Cells    SLVT, util
============ ========= ======================== ======== ======== ======== ======== ======== ====== ======== ===============
place-r1     98097fe   bank, first RTL          repair   -141.6   -26.2    n/r      n/r      n/r    59,272   25.4% synth, n/m
place-r2     9d74100   weight, first RTL        detail   -25.2    -0.39    n/r      n/r      n/r    41,474   27.5%, 46.9%
place-r3     eda798f   bank, split multipliers  detail   -35.9    -1.28    n/r      n/r      n/r    n/m      n/m
place-r4     89265d6   weight, SLVT cap, 52%    detail   -60.1    -1.02    n/r      n/r      n/r    40,368 p 17.2%, 52.3%
place-r5     89265d6   bank, SLVT cap           detail   -55.9    -2.02    n/r      n/r      n/r    n/m      at most 24%, n/m
place-r6     23ccb88   top, first run           detail   +43.5    0        n/r      n/r      n/r    9,016 p  0.4%, 85.6%
place-r7     cef5d5f   weight, ABC at 750 ps    repair   -59.6    -4.4     n/r      n/r      n/r    n/m      at most 24%, n/m
============ ========= ======================== ======== ======== ======== ======== ======== ====== ======== ===============

The top's utilisation counts the partitions as macros. Place-r5 ran the RTL
of eda798f with the flow scripts of 89265d6. Place-r6 used the partition
abstracts of place-r1 (bank, ports unchanged since) and of a weight engine
placement between place-r2 and place-r4.

Bank multipliers (place-r1 to place-r3)
=======================================

The first bank placement missed setup by 141.6 ps over 1,549 endpoints.
The repair log ended with::

    final | ... | -141.585 | -26193.3 | -167343.6 | 1549 | u_engine/g_unit\[0\].u_cmac/m1_q\[39\]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

The worst path ran from ``b_im_q[3]`` to ``m1_q[39]`` of one complex
multiply-accumulate unit, a 24x16 product in one cycle through 34 logic
levels (1,085 ps against 940 ps). The next groups were the combine stage,
the accumulation into the P register, the sum into pi, the straps into the
SRAM address and the scalar unit's 24x17 product, all between 63 and 135 ps
short.

Each 24x16 product was split into registered 16x16 and 8x16 partial products
that the next stage adds, the unit sum was registered ahead of rounding, the
scalar products became 17x17 lanes, and the straps were registered. The
arithmetic is unchanged bit for bit. The bank latency grew by two cycles, so
the round trip went from 50 to 52 cycles and the bank interval from 80 to 86
(both within the specification's 56 and 90). Place-r3 then ended at
-35.9 ps with 20 endpoints failing, all of them the 16x16 and 8x16
partial-product multipliers.

SLVT share and weight outline (place-r2, place-r4, place-r5)
============================================================

Place-r2 met timing within 25.2 ps but had 27.5% SLVT cells, over the
specification's 25%, and 46.9% utilisation against 52%. Synthesis now maps
without SLVT, and a script after each repair swaps the SLVT cells with the
most slack back to LVT until SLVT is at most 24% of cells. The weight outline
was narrowed from 205.2 to 187.11 um for 52%. With both changes the weight
engine placed at -60.1 ps (place-r4) and the bank at -55.9 ps (place-r5),
so the SLVT limit costs about 20 to 35 ps on these multiplier paths.

Mapping for a shorter period (place-r7)
========================================

ABC mapped for the full 1000 ps period, which leaves the register overhead
out, and the failing paths ran through ripple chains of full adders. Mapping
for 750 ps did not move the weight engine (-59.6 ps against -60.1 ps). The
bank run of the same change was stopped during repair at -91 ps, where place-r5
stood at about -63 ps at the same step, so the change was taken back
(78f6200).

Top (place-r6)
==============

The top was synthesized with the partitions as black boxes and placed with
them as fixed macros in one row, u_bank0 and u_bank1 mirrored, channels of
10.8 um and a north channel of about 10.2 um, on a die of 967.95 x 158.76 um
(6.1:1). It met setup with 43.5 ps to spare. Its own placement check fails on
four endpoints that only a ``set_max_delay`` from an asynchronous reset input
bounds (the three reset synchronizer first stages and ``u_weight/rst_raw_n``).

Mutant survivors
================

The mutant check of ``signoff run --only mutants`` passes at every level. The
survivors below were read from it and none of them can be caught at the
ports, so they stay listed:

- ``u_engine.memory_read`` stuck at 1 in the bank: the extra SRAM reads feed
  nothing, because the P register loads only at its own step.
- The ``form_an`` and ``trace_finish`` strobes of the bank inverted: their
  inputs are stable from the strobe to their use, so the extra loads give the
  same value.
- The reset of ``issue_valid_q`` lost in the bank and the weight engine: the
  top's issue register and the partitions' reset register clear in the same
  cycle, so a stale operation meets an engine that is in reset.
- ``fresh_q`` of the bank inverted: the flag toggles every cycle and equals
  the true value at the step where the gain leaves.
- The clock gates' test enable stuck at 0: it shows only with ``test_mode``
  high, which only a scan-mode run exercises.

Not run
=======

No level has been taken through clock tree synthesis, routing, fill or GDS,
and ``signoff run`` has not been run whole at any level.
