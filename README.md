# Waxahachie-SIC

Waxahachie-SIC is the frequency-domain self-interference estimator of a
subband full-duplex radio baseband. For each of 256 uplink resource-block
contexts it estimates an eight-tap complex leakage channel for two receive
chains by exponentially weighted recursive least squares with directional
forgetting. It is built in ASAP7 at 1.0 GHz as a top level (`sic_top`), four
identical matrix-bank partitions (`sic_bank`) and one weight-engine partition
(`sic_weight`), with 21 SRAM macros.

![Top level after routing (top-f4): four banks and the weight engine in one row](doc/images/sic_top_final.png)

The design is **not signed off as a whole**. The weight engine gives
SIGNOFF PASS (eco-w1, 29 checks). The bank gives SIGNOFF OPEN (eco-b4, 28
checks passed), open on setup only: -20.6 ps at SS on five paths of its
reciprocal unit. The top gives SIGNOFF FAIL (top-f4, 27 checks passed): its GDS was streamed while the bank's ECO ran and holds the bank of route-r7, so the drc and lvs checks find `sic_bank` not drawn as in its library (eco-b4); its levels check is open on the bank. A run of the lvs check alone on the top's layout streamed again with the bank of eco-b4 passes; DRC has not run on that stream. The bank's setup, the top's levels and
the flat-timing and clock-tree misses stand in `signoff/pending` with their
figures; the top's stream is listed under Open below; `runs/runs.rst` gives
the causes found and the attempts made. No release run has been made.

The `signoff` command installed on the build machine is the project's
sign-off and a tool that the project needs; only SIGNOFF PASS counts as
signed off.

## Targets and results

Bench figures come from `signoff run` on the RTL of commit fcd0295. Layout
figures come from the sign-off runs of eco-w1 (weight engine, on the files
of commit 1e02e22), eco-b4 (bank, run on bc9e44c, its record row in
9f41772) and top-f4 (top, run on 9f41772), recorded in `runs/signoff.csv`; flat timing, the scan flush, the four-state
check and `make targets` ran on the same three final layouts. How these
layouts were built from the chain's routed databases, and why the top's
layout stands on the bank's views of route-r7, is in `runs/runs.rst`
("ECO on the chain's layouts"). CI ran in a fresh clone with an empty HOME
on 9f41772 and ended without an error in 34 minutes; later commits change
the flow's rule for the top's GDS, documents and pending rows.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, func | WNS >= 0 | bank -20.6 ps (5 endpoints, `u_engine/u_scalar/u_recip/normal_q`); weight engine +12.7 ps; top +58.7 ps (output `s_obs_tready`; +95.3 ps register to register) | eco-b4, eco-w1, top-f4 sign-off |
| Setup at SS, shift | WNS >= 0 | bank +8,979 ps; weight engine +615 ps; top +130.5 ps | same |
| Hold | WNS >= 0 at every corner | bank +7.3 ps at FF (return output); weight engine +1.5 ps at FF; top +7.7 ps at FF (+20.6 ps at TT, +42.9 ps at SS) | same |
| Flat timing over the hierarchy | passes | fails func setup only: -20.6 ps at SS on 20 endpoints, the banks' reciprocal paths as at the bank level (no boundary path misses); func hold +7.0 ps and shift hold +11.4 ps at FF, shift setup +144.9 ps pass; every loaded driver annotated | `make flat-timing` on the three finals |
| Placed WNS at SS, func | at least -50 ps | bank -4.9 ps, weight engine -2.3 ps | place-r15, place-r14 |
| Update interval per bank | at most 90 cycles | 86 | bench workload |
| One symbol of 1536 updates | at most 35,700 cycles | 33,092 | bench workload |
| Round trip, longest | at most 56 cycles | 52 | bench workload (monitor over APB) |
| Round trip spread over banks | 0 | 0 (52 cycles at each bank) | bench workload |
| SLVT share | at most 25% at each level | bank 11.7%, weight engine 8.0%, top 0.2% of the final layouts' logic cells | `make targets` on the three finals |
| Outline | at most the area at RTL freeze | bank 26,868 um^2 (26,870), weight engine 21,521 um^2 (21,530), top 159,262 um^2 (159,270) | sign-off |
| Static IR drop | at most 3% per rail (partition share 1%) | bank 0.20% (VDD) and 0.19% (VSS); weight engine 0.28% and 0.26%; top 1.20% on VDD and 1.30% on VSS (share 2.0%) | sign-off |
| Power | no target; reported | bank 31.5 mW, weight engine 34.6 mW at TT with the bench's activity; top 164.6 mW in all | sign-off |
| Port-register skew | at most 50 ps | bank 10.9 ps; weight engine 41.5 ps at FF | sign-off |
| Clock-pin slew at TT | at most 60 ps | bank 28.4 ps; weight engine 35.8 ps; top 49.2 ps | sign-off |
| Signal slew | at most 320 ps | no pin over: bank worst 261.9 ps, weight engine 252.7 ps; top worst 284.5 ps | sign-off |
| DRC, LVS, routing | no marker | bank and weight engine pass; top routing passes; DRC and LVS fail on the top-f4 stream, which holds the bank of route-r7 (a run of LVS alone on a stream with the bank of eco-b4 passes) | sign-off |
| Coverage | at least 90% of lines and branches | 100% and 100% at every level | sign-off coverage |
| Cells (plan) | bank 22,000, weight 20,000, top 10,000 | bank 61,997, weight 36,665 synthesized (the specification gives each unit's count) | synthesis |

## Status

Closed:

- Specification, interface specification and design review (`doc/`).
- Bit-exact reference model with its convergence check (`make model`), and
  the expected results in `tests/cases/`.
- RTL of all three levels at full size with all 21 macros, `CMULTS` = 2.
  RTL freeze is declared in the specification on the sources of commit
  399d876; the weight engine's stream ports changed after it (027d53e),
  with the sign-off report as the reason, as the freeze note says.
- Testbench of twelve runs, passing on the RTL and on the netlists at every
  level; its `oos_mismatch` run ends with two pairs in capture (test mode),
  which catches the clock gates' test enable stuck at 0. Mutant checks pass
  at every level; coverage is 100% of lines and branches.
- Constraints for both modes at every level, with the port budgets in the
  specification's table, including the hold split at the bank's bus ports.
- The weight engine: SIGNOFF PASS on eco-w1, the ECO of route-r6, which
  also copies leaf buffers beside register clock pins that the extracted
  layout reads over the clock slew bar.
- The bank passes every check but setup: the ECO of route-r7 took its
  setup from -64.7 ps to -20.6 ps and its slew misses (14 pins) to none.
- The top's one slew miss of top-f3, a tie cell's 209 um wire into two
  banks, is mended at placement (`tie_cells.tcl`).
- Scan flush of all seven chains and the four-state check pass on the
  final netlists; flat timing passes func hold, shift hold and shift setup.
- Hand-off views of every level (`make handoff`): GDS, netlist, SPEF per
  corner, abstract LEF, Liberty models at SS, TT and FF, SDC per mode and
  port budgets, each read back in a fresh tool session. The abstracts and
  models of eco-b4, eco-w1 and top-f4 are committed under `views/`, and
  each level's rebuilt check passes on them.

Open (each listed in `signoff/pending` with its figure, or below):

- Bank (eco-b4): setup -20.6 ps at SS on 5 endpoints of
  `u_engine/u_scalar/u_recip/normal_q`. The bank's ECO routes every net
  again (its incremental routing stopped twice on pins without access
  points), and the new wires moved these paths after a repair that aimed at
  10 ps above zero on the old ones. A second repair on the new extraction,
  or a wider margin for that mode, is the next step; it has not run.
- Top (top-f4): the full sign-off run failed DRC and LVS on a GDS that
  held the bank of route-r7 (streamed while the bank's ECO ran). The flow
  now streams the top's GDS again whenever a partition's GDS changes; a
  run of the lvs check alone on such a stream passes, and a whole run on it
  has not been made. Its levels check stays open while the bank is open.
- Flat timing fails func setup on the banks' reciprocal paths (-20.6 ps,
  the bank's own miss), and `make targets` fails its clock-tree part with
  it; its other parts pass.
- The top's layout stands on the bank's views of route-r7, since the
  bank's ECO finished while the top was routed; its sign-off judges it with
  the views of eco-b4. `make` therefore rebuilds the top from its floorplan,
  and the weight engine's ECO (whose script changed after its run), before
  it would sign them off again; `make signoff` has not run whole on one
  commit for these layouts.
- SIGNOFF PASS at the bank and the top, and with it `signoff run --release`
  and release 1.0, are not reached.
- Some SRAM clocks stop short of the 50 ps early clock at the tree stage:
  the weight engine's SRAM 2 (39.2 ps) and queue SRAM (40.4 ps read,
  45.5 ps write) and the bank's quarter 0 (45.5 ps).
- Cell counts are well above the plan (bank 2.8 times, weight engine 1.8
  times), within the size check's allowance.
- Mutant survivors that no port test can reach are listed in
  `runs/runs.rst`.

## Using the repository

| Command | What it does |
|---|---|
| `make model` | regenerates the bench's expected results in `tests/cases/` and runs the convergence check |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make place-sic_bank` (`sic_weight`, `sic_top`) | synthesis, floorplan and placement of one level, with the placement check |
| `make finish-sic_bank` (`sic_weight`, `sic_top`) | the same through clock tree, routing, fill and GDS |
| `make signoff` | every level to GDS and through `signoff run`, then flat timing, scan flush, four-state check, bench and `make targets`; fails unless every level says SIGNOFF PASS and every own check passes |
| `make handoff` | the hand-off views of every level from its final layout, each read back in a fresh tool session (`make handoff-demo` shows the read-back failing on a damaged model) |
| `make views` | copies the abstracts and timing models that `make handoff` wrote into `views/`, which sign-off's rebuilt check compares |
| `make ci` | what CI runs (`.ci/run` calls it) |

`SIC_ECO=0` on make's command line or in the environment skips the ECO
stage, and the final stage then streams the routed database as it is.
Detailed routing of a partition peaks at 22 to 26 GB, so the detailed
routes and ECOs of different levels wait for each other under one lock
(`build/flow/.detailed_route.lock`), while the other stages of the
partitions run side by side. On this machine `make -j3 signoff
FLOW_CORES=7 SIC_ECO=0` took 4 hours 15 minutes from an empty build folder
to its verdict: a bank about 2 hours 50 minutes from synthesis to GDS
(79.7 minutes in detailed routing, 24.7 GB), the weight engine about
1 hour 45 minutes (45.6 minutes, 16.9 GB), the top about one hour (24.2
minutes, 11.7 GB), and a partition's `signoff run` about 40 minutes on four
threads. The top's own `signoff run` takes about an hour more.
The ECO stage then adds, on seven threads, about 50 minutes to the weight
engine (two detailed-routing attempts, the second 17.5 minutes), about
1 hour 40 minutes to the bank, whose ECO routes every net again
(`SIC_ECO_REROUTE = all`; 74.7 minutes and 26.2 GB in detailed routing,
beside the top's routing), and about 45 minutes to the top. Two make
commands in one build folder must not touch the same level: they compute
its stage keys at once.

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
