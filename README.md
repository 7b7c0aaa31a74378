# Waxahachie-SIC

Waxahachie-SIC is the frequency-domain self-interference estimator of a
subband full-duplex radio baseband. For each of 256 uplink resource-block
contexts it estimates an eight-tap complex leakage channel for two receive
chains by exponentially weighted recursive least squares with directional
forgetting. It is built in ASAP7 at 1.0 GHz as a top level (`sic_top`), four
identical matrix-bank partitions (`sic_bank`) and one weight-engine partition
(`sic_weight`), with 21 SRAM macros.

![Top level after routing (top-f5): four banks and the weight engine in one row](doc/images/sic_top_final.png)

Every level gives **SIGNOFF PASS**. On commit ccacacf, `make -j3 signoff`
in a clean checkout with an empty build folder (run clean-1) made all three
levels from their sources to GDS, signed each off with SIGNOFF PASS (the
bank's layout eco-b6, the weight engine's eco-w1, the top's top-f5), and
passed flat timing, the scan flush, the four-state check, the bench and
`make targets`. It took two make calls on the same build folder, since the
chain (about 9 hours 15 minutes) is longer than one working window.
**Release 1.0** is the design of commit ccacacf: on it `signoff run
--release` gives SIGNOFF PASS at the bank (30 checks), the weight engine (30)
and the top (31). Its hand-off views are built by `make handoff` (GDS,
gate-level netlist, SPEF at SS, TT and FF, abstract LEF, Liberty models at
SS, TT and FF, SDC of each mode and the partitions' port budgets); the
abstracts and models are committed under `views/`.

Release 1.1, the same block with fewer cells, less area and less power,
is in progress on this branch (specification, section "Area and power
recovery"). Its synthesis maps the multipliers' carry-save trees to the
kit's full adder cell, and every synthesized multiplier module is proved
equal to its Booth form (`make check-multipliers`). From commit a10d9d4
on, the RTL of all three levels differs from release 1.0's: both updates
take their rounding dither from the update's tag (specification, section
2.2), and the issue bus carries the symbol number and subcarrier pair to
the banks. Of that RTL the bank's layout (bank-s11) and the weight
engine's (eco-w5) are signed off, with their figures in `runs/signoff.csv`
and their views in `views/`. The top's layout, sign-off figures and views
are still those of the earlier RTL (release 1.0), so the table below still
gives release 1.0's figures, and release 1.0 stays buildable from its
tag. The section "Release 1.1" under Status gives the
state.

The `signoff` command installed on the build machine is the project's
sign-off and a tool that the project needs; only SIGNOFF PASS counts as
signed off.

## Targets and results

Every figure below but the placed WNS (from the placement runs named) and
the synthesized cell counts comes from run clean-1, `make -j3 signoff
SIGNOFF_FLAGS=--record` on commit ccacacf from an empty build folder (its
sign-off runs of the three levels with the bench inside them, flat timing
and `make targets`), and equals that of the release runs on the same commit;
the recorded figures are in `runs/signoff.csv`. Section "Chain from a clean
checkout (clean-1)" of `runs/runs.rst` gives the run and each level's setup
and hold per mode and corner; how the layouts came to be is in the sections
before it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, func | WNS >= 0 | bank +11.3 ps; weight engine +12.7 ps; top +56.7 ps (output `s_obs_tready`; +110.8 ps from the ports into the skid buffer) | eco-b6, eco-w1, top-f5 sign-off |
| Setup at SS, shift | WNS >= 0 | bank +9,011 ps; weight engine +241.2 ps (output `m_wgt_tvalid` from `rst_raw_n`; +614.8 ps register to register); top +130.4 ps | same |
| Hold | WNS >= 0 at every corner | bank +7.1 ps at FF (return output; +10.0 ps register to register); weight engine +1.5 ps at FF; top +14.3 ps at FF (`s_obs_tdata[7]` into the weight engine; +21.6 ps at TT, +24.8 ps at SS) | same |
| Flat timing over the hierarchy | passes | passes: func setup +12.7 ps at SS, func hold +7.0 ps at FF, shift setup +145.2 ps, shift hold +10.3 ps; every loaded driver annotated | `make flat-timing` in clean-1 |
| Placed WNS at SS, func | at least -50 ps | bank -4.9 ps, weight engine -2.3 ps | place-r15, place-r14 |
| Update interval per bank | at most 90 cycles | 86 | bench workload |
| One symbol of 1536 updates | at most 35,700 cycles | 33,092, which includes 15 cycles spent behind the bench's preamble (specification, section "Bench figures") | bench workload |
| Round trip, longest | at most 56 cycles | 52 | bench workload (monitor over APB) |
| Round trip spread over banks | 0 | 0 (52 cycles at each bank) | bench workload |
| SLVT share | at most 25% at each level | bank 11.8%, weight engine 8.0%, top 0.3% of the final layouts' logic cells | `make targets` in clean-1 |
| Outline | at most the area at RTL freeze | bank 26,868 um^2 (26,870), weight engine 21,521 um^2 (21,530), top 159,262 um^2 (159,270) | sign-off |
| Static IR drop | at most 3% per rail (partition share 1%) | bank 0.20% (VDD) and 0.19% (VSS); weight engine 0.28% and 0.26%; top 1.20% on VDD and 1.30% on VSS (share 2.0%) | sign-off |
| Power | no target; reported | bank 31.5 mW, weight engine 34.6 mW at TT with the bench's activity; top 164.6 mW in all | sign-off |
| Port-register skew | at most 50 ps | bank 14.0 ps at SS; weight engine 41.5 ps at FF; top 41.2 ps at FF (worst corner of each) | sign-off |
| Clock-pin slew at TT | at most 60 ps | bank 28.4 ps; weight engine 35.8 ps; top 48.8 ps | sign-off |
| Signal slew | at most 320 ps | no pin over: bank worst 228.6 ps, weight engine 252.7 ps; top worst 236.4 ps | sign-off |
| DRC, LVS, routing | no marker | pass at every level | sign-off |
| Coverage | at least 90% of lines and branches | 100% and 100% at every level | sign-off coverage |
| Cells (plan) | bank 22,000, weight 20,000, top 10,000 | bank 61,997, weight 36,665 synthesized (the specification gives each unit's count) | synthesis |

## Status

Closed:

- Specification, interface specification and design review (`doc/`).
- Bit-exact reference model with its convergence check (`make model`), and
  the expected results in `tests/cases/`. The check runs every scenario in
  two orders, each context's updates back to back and the interface's
  stream order, and passes in both with equal figures on the model of
  a10d9d4 (with the count-based dither of 05f1105 it missed 9 figures in
  the interface's order).
- RTL of all three levels at full size with all 21 macros, `CMULTS` = 2.
  RTL freeze is declared in the specification on the sources of commit
  399d876; the weight engine's stream ports changed after it (027d53e),
  with the sign-off report as the reason, as the freeze note says.
- Testbench of twelve runs, passing on the RTL of a10d9d4 and later. The
  `ascending` run ends with the case `interleaved`, which holds each
  context's weights within 4 LSB rms of its channel in the interface's
  stream order (on the RTL of 05f1105 it reads 25.9 to 31.0 LSB and
  fails); it rides in an existing run because sign-off takes twelve runs
  at most. The runs passed on the netlists of release 1.0 at every level; its `oos_mismatch` run ends with two pairs in capture (test mode),
  which catches the clock gates' test enable stuck at 0. Mutant checks pass
  at every level; coverage is 100% of lines and branches.
- Constraints for both modes at every level, with the port budgets in the
  specification's table, including the hold split at the bank's bus ports.
- The weight engine: SIGNOFF PASS on eco-w1, the ECO of route-r6, which
  also copies leaf buffers beside register clock pins that the extracted
  layout reads over the clock slew bar.
- The bank: SIGNOFF PASS on eco-b6. Its ECO stage takes route-r7 through a
  first round that routes every net again on the kept guides, a second
  round on that round's extracted layout that routes only what it changes,
  and a last step that swaps the logic cells of the paths under 10 ps of
  setup to their SLVT twins, which keeps every wire (-64.7 ps, then
  -20.6 ps, -6.8 ps and +11.3 ps at SS).
- The top: SIGNOFF PASS on top-f5, laid out by make against the bank's
  views of eco-b5 (byte for byte those of eco-b6) and the weight engine's
  of eco-w1; its GDS holds the final partitions' GDS.
- Flat timing over the three final layouts passes in both modes at SS and
  FF, scan flush of all seven chains and the four-state check pass on the
  final netlists, and `make targets` passes every part, the clock-tree part
  included.
- `make -j3 signoff` from a clean checkout and an empty build folder on
  commit ccacacf (clean-1): every level SIGNOFF PASS and every own check
  passes, with the figures of the table above; the final netlists are
  equal byte for byte to those of the layouts that were closed step by
  step, and the parasitics line for line but the date line.
- Release 1.0 on commit ccacacf: `signoff run --release` gives SIGNOFF
  PASS at `sic_bank` (30 checks), `sic_weight` (30) and `sic_top` (31).
  Its design and scripts are those of 93807a4, whose release runs gave the
  same verdicts; the two commits differ in the flow's default thread count
  and in documents. The tag `v1.0` names ccacacf.
- Hand-off views of every level (`make handoff`): GDS, netlist, SPEF per
  corner, abstract LEF, Liberty models at SS, TT and FF, SDC per mode and
  port budgets, each read back in a fresh tool session. The abstracts and
  models of eco-b6, eco-w1 and top-f5 are committed under `views/`, and
  each level's rebuilt check passes on them.

Open (each listed in `signoff/pending` with its figure, or below):

- `make signoff` has not run in one call: clean-1 took two calls on
  ccacacf, the first from the empty build folder (11:16:52 to after 18:53,
  stopped by the end of the working window after writing the top's final
  layout), the second from a new clean clone on the build folder that the
  first had filled (19:22:23 to 22:31:09), in which the stage keys kept
  every layout and the sign-off runs and project checks ran. One call
  would take about 9 hours 15 minutes on this machine, an estimate from
  these two (`runs/runs.rst`, "Chain from a clean checkout").
- Some SRAM clocks stop short of the 50 ps early clock at the tree stage:
  the weight engine's SRAM 2 (39.2 ps) and queue SRAM (40.4 ps read,
  45.5 ps write) and the bank's quarter 0 (45.5 ps).
- Cell counts are well above the plan (bank 2.8 times, weight engine 1.8
  times), within the size check's allowance.
- The ECO's own timing reads the test inputs free (the flow's constraints
  leave them free for hold repair), so its setup repair also works on scan
  paths timed at the functional clock: on eco-b4's layout it read -31.8 ps
  where sign-off read -20.6 ps. The swap step reads as sign-off does.
- Mutant survivors that no port test can reach are listed in
  `runs/runs.rst`.

### Release 1.1

The state below is that of the commit that last changed this section; the
runs record's sections from "Multiplier mapping" on give the runs, and
every figure names its run there.

![Weight engine of the new RTL (eco-w5, signed off on 617e5ca): the two central SRAMs split the register clock into a west and an east tree](doc/images/sic_weight_final.png)

![Bank of the new RTL (bank-s11, signed off on 7eb7429)](doc/images/sic_bank_final.png)

![Top of release 1.1 after detailed routing (top-f6), without the partitions' obstructions and the M7 to M9 mesh: the top's logic above the weight engine and the buses along the north channel](doc/images/sic_top_f6.png)

| Figure | Release 1.0 | Release 1.1 so far | Run |
|---|---|---|---|
| Bank synthesized cells | 61,997 | 54,029 (aim at most 44,000: missed) | bank-s11 sign-off |
| Weight engine synthesized cells | 36,665 | 33,502 (aim at most 28,000: missed) | eco-w5 sign-off |
| Bank outline | 26,868 um^2 | 26,078 um^2 (178.2 x 146.34 um, 53.7% placed) | place-r23 |
| Weight engine outline | 21,521 um^2 | 21,093 um^2 (183.384 x 115.02 um, 52.0%) | place-r24 |
| Top outline | 976.59 x 163.08 um | 951.264 x 163.08 um, routed with no violation on views of eco-b7 and eco-w2 (no ECO or sign-off yet) | top-f6 |
| Bank cell area, power at TT | 8,906 um^2, 31.5 mW | 7,986.0 um^2, 28.79 mW | bank-s11 sign-off |
| Weight engine cell area, power | 5,674.7 um^2, 34.6 mW | 5,449.7 um^2, 33.37 mW | eco-w5 sign-off |
| Bank setup, hold | +11.3 ps, +7.1 ps | +12.4 ps, +1.1 ps (port skew 46.8 ps, clock-pin slew 27.9 ps, IR drop 0.23%) | bank-s11 sign-off |
| Weight engine setup, hold | +12.7 ps, +1.5 ps | +11.8 ps, +1.4 ps (port skew 22.8 ps, clock-pin slew 27.2 ps, IR drop 0.30%, worst signal slew 245.6 ps) | eco-w5 sign-off |
| Bank placed cells | not recorded | 61,176 (sign-off's count, taps and fill included) | bank-s11 sign-off |
| Top placed cells | 15,697 (5,648 hold buffers) | 11,376 logic cells after detailed routing (1,925 hold cells; aim at most 10,000: missed) | top-f6 |
| Bench: interval, symbol, round trip | 86, 33,092, 52 | 86, 33,092, 52 at every bank | bank-s11 and eco-w5 sign-off |

- Closed: the recovery plan and its review (design review, section
  "Review of the recovery plan"); the synthesis with full adder cells and
  its proof; the new outlines, placed and routed; the bank of release 1.1,
  SIGNOFF PASS on eco-b9 (29 checks; its release run on 24f1830, 30
  checks, passes too) with its views in `views/`, made in
  the build folder of the clean-2 chain (runs record, section "Chain from
  a clean checkout of release 1.1"): the chain's own bank (eco-b8) missed
  setup by 0.07 ps on the return port's path into its clock gate, and the
  swap step now takes such a gate to its SLVT twin. The top's
  hold buffers were read to their causes: scan links (repaired last, to
  5 ps, at the tree stage and after global routing, where the flow's own
  repair had added 2,262 to the bank) and the input ports' budget, whose
  reference register gets no clock reconvergence credit; the top's hold
  repair now uses the kit's delay cells (2,926 to 1,838 cells on one
  placement), and its tie cells are shared by neighbouring loads (677 to
  94). The ECO's DRT-1231 stops are cured: the bank's ECO routes only what
  it changes and finished clean at the first attempt in both rounds.
- Open, from commit a10d9d4 on: the RTL of all three levels changed, so
  each level needs a new layout and sign-off. `views/sic_top` is still of
  the earlier RTL, so the top's rebuilt check cannot pass until then.
  - The bank: its layout of the new RTL (bank-s11 in the runs record)
    gives SIGNOFF PASS on 7eb7429 with 29 checks: setup +12.4 ps at SS,
    hold +1.1 ps, 28.79 mW, cell area 7,986 um^2, 54,029 synthesized
    cells. Its views are in `views/sic_bank`. `signoff run --release` on
    5e5b4da gives SIGNOFF PASS with 30 checks.
  - The weight engine's register clock is now split at the middle of its
    two central SRAMs into a west and an east tree. The four clock gates
    with registers in both channels below the SRAMs each get a twin for
    the far side (`cts_split_weight.tcl`).
    - Built as one tree (cts-r21), the tree drove west leaves from buffers
      legalised to the SRAMs' east edge, and read -187.3 ps at global
      route without repair.
    - Split (cts-r23), it reads +20.0 ps at the tree stage and +8.6 ps
      after the global route's repair. Its ECO (eco-w4) took the
      extracted layout from -42.2 ps through -26.3 ps to +11.8 ps in the
      flow's own timing.
    - The ECO buffers a full adder's net over the slew limit beside its
      driver before its repair (`eco_slew_weight.tcl`): the kit's full
      adder has no stronger twin, and two such nets in `u_update` ran
      around the SRAMs from the west channel (616 ps and 469 ps at SS on
      eco-w4, whose sign-off failed on them alone).
    - The weight engine's layout eco-w5 (the ECO of e1b2c72 on route-r15)
      gives SIGNOFF PASS on 617e5ca with 29 checks: setup +11.8 ps at SS,
      hold +1.4 ps, worst signal slew 245.6 ps, 33.37 mW, cell area
      5,449.7 um^2, 33,502 synthesized cells. Its figures are in
      `runs/signoff.csv` and its views in `views/sic_weight`.
    - Why cts-r21's tree-stage estimate missed its latencies was not read
      before that tree was replaced.
  - Not yet done: the top's layout, ECO and sign-off on the new
    partitions; flat timing over the three layouts (six runs, with hold
    at SS in both modes), which has never run on a layout; the scan
    flush; the four-state check; the release runs; `make handoff`; the
    tag `v1.1`.
  - The placement check in shift times the registers behind clock gates
    held open by the test enable, found by query, and fails on every
    other unconstrained endpoint. `check-demo-shift` shows it failing on
    an output left unclocked. It passes on both partitions at global
    placement.
- Earlier open items, on the RTL before a10d9d4: the weight engine is not
  signed off. Eco-w2 failed on
  port-register skew (83.6 ps against 50 ps, the output queue's registers)
  and on setup (-10.7 ps into a clock gate). Its tree stage now balances
  the port registers' leaves on the whole tree (`port_balance.tcl`, in
  place of `port_skew.tcl`'s leaf moves, which had taken the tree stage's
  setup from +20.0 to -5.3 ps), and its ECO, now in two rounds, feeds the
  leaves that routing still leaves late past their longest extracted wire
  (`eco_port_skew.tcl`): route-r12 read them 80 to 83 ps after the mean,
  where the tree stage's estimates had read 35 ps. Its layout eco-w3 gives
  SIGNOFF FAIL with 26 checks passed: setup +12.0 ps, 33.95 mW, port skew
  51.3 ps at FF (within 50 ps at SS and TT), hold -3.0 ps at FF on two
  endpoints, one register clock pin at 156 ps against 60 ps and 13 signal
  pins at up to 423 ps against 320 ps. The last three lie in a column of
  `u_update` cells 45 to 80 um west of the rest of it, beside the west
  edge of one weight SRAM; its cause is not read yet (runs record, section
  "Weight engine's port registers balanced on the whole tree").
  `views/sic_weight` stays at release 1.0's views until a layout passes. The
  cell aims for the bank, the weight engine and the top are missed after
  three attempts each and are listed in `signoff/pending` with their best
  figures. One `make -j3 signoff` call from a clean checkout of 977190d
  with an empty build folder (clean-2) ran 4 hours 1 minute and ended in
  `signoff: FAIL`: the bank's layout missed setup by 0.07 ps and the
  weight engine's routing was stopped once its tree was read. Then: the
  top's layout, ECO and sign-off on the final partitions, power of the
  whole block, one `make signoff` call from a clean checkout with its
  time, `signoff run --release` at every level, `make handoff`, `make
  views` and the tag `v1.1`.

## Using the repository

| Command | What it does |
|---|---|
| `make model` | regenerates the bench's expected results in `tests/cases/` and runs the convergence check |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make place-sic_bank` (`sic_weight`, `sic_top`) | synthesis, floorplan and placement of one level, with the placement check |
| `make finish-sic_bank` (`sic_weight`, `sic_top`) | the same through clock tree, routing, fill and GDS |
| `make -j3 signoff` | every level to GDS (each flow step on seven threads, `FLOW_CORES`) and through `signoff run`, then flat timing, scan flush, four-state check, bench and `make targets`; fails unless every level says SIGNOFF PASS and every own check passes |
| `make handoff` | the hand-off views of every level from its final layout, each read back in a fresh tool session (`make handoff-demo` shows the read-back failing on a damaged model) |
| `make views` | copies the abstracts and timing models that `make handoff` wrote into `views/`, which sign-off's rebuilt check compares |
| `make check-multipliers` | proves each synthesized multiplier module of the bank and the weight engine equal to its Booth form (`make check-multipliers-demo` shows the proof failing on a netlist with one full adder's outputs swapped) |
| `make unit-mac` | synthesizes one bank multiply-accumulate unit alone and times it at SS after buffering, to compare multiplier mappings |
| `make ci` | what CI runs (`.ci/run` calls it) |

`SIC_ECO=0` on make's command line or in the environment skips the ECO
stage, and the final stage then streams the routed database as it is.
Detailed routing of a partition of release 1.1 peaks at 23.1 GB (bank)
and 16.9 GB (weight engine), so the two partitions route side by side on
the build machine's 47 GB; `FLOW_ROUTE_LOCK='flock FILE'` on make's command
line makes the detailed routes and ECOs of different levels wait for each
other under one lock on a smaller machine. The figures that follow are
release 1.0's, whose routes ran under that lock. On this machine `make -j3 signoff
FLOW_CORES=7 SIC_ECO=0` took 4 hours 15 minutes from an empty build folder
to its verdict: a bank about 2 hours 50 minutes from synthesis to GDS
(79.7 minutes in detailed routing, 24.7 GB), the weight engine about
1 hour 45 minutes (45.6 minutes, 16.9 GB), the top about one hour (24.2
minutes, 11.7 GB), and a partition's `signoff run` about 40 minutes on four
threads. The top's own `signoff run` takes about an hour more.
The ECO stage then adds, on seven threads, about 50 minutes to the weight
engine (two detailed-routing attempts), about 3 hours to the bank (its
first round routes every net again, `SIC_ECO_REROUTE = all`, 74.7 minutes
and 26.2 GB in detailed routing; its second round took two attempts, the
second 44.7 minutes and 27.1 GB; the swap step about 10 minutes), and
about 25 minutes to the top. Those figures are release 1.0's. On release
1.1's bank (eco-b7) the ECO routes only what it changes, and each of its
two rounds took about 35 minutes with a clean first attempt; detailed
routing took 58.7 minutes (23.1 GB) for the bank and 33.3 minutes
(16.9 GB) for the weight engine, run side by side by hand, with 38.6 GB in
use at the peak. The ECOs of different levels wait for each
other under the routing lock. In clean-1 (`make -j3 signoff` on commit
ccacacf from an empty build folder) the top's final layout was written
7 hours 30 minutes after the start; the partitions' sign-off runs went on
beside the top's layout, and the top's sign-off (about 95 minutes, nearly
all of it DRC) and the project's checks come after it, so one call takes
about 9 hours 15 minutes on this machine, longer than one 8-hour working
window: a call that is stopped is started again on the same build folder,
and the stage keys keep what has finished. Two make commands in one
build folder must not touch the same level: they compute its stage keys
at once.

The tools needed are the installed OpenROAD-flow-scripts with its ASAP7
platform, Yosys, Verilator, Icarus Verilog, KLayout, the system Python with
NumPy, and the `signoff` command, which is the project's sign-off. Its
configurations are `signoff/sic_top.toml`, `signoff/sic_bank.toml` and
`signoff/sic_weight.toml`; the limits files beside them are the
specification's and are not edited. The build folder is `build/`.

## Documents

- `doc/specification.rst`: function, arithmetic, schedules, registers, resets,
  modes, floorplan and budgets.
- `doc/interface.rst`: ports, registers and what is seen at them.
- `doc/design_review.rst`: the review findings and the run that covers each.
- `doc/integration.rst`: the datasheet for placing `sic_top` in a chip.
- `runs/runs.rst`: the table of flow runs and a record of each run that
  decided something.
