# Waxahachie-SIC

Waxahachie-SIC is the frequency-domain self-interference estimator of a
subband full-duplex radio baseband. For each of 256 uplink resource-block
contexts it estimates an eight-tap complex leakage channel for two receive
chains by exponentially weighted recursive least squares with directional
forgetting. It is built in ASAP7 at 1.0 GHz as a top level (`sic_top`), four
identical matrix-bank partitions (`sic_bank`) and one weight-engine partition
(`sic_weight`), with 21 SRAM macros.

![Top level after routing (top-f2): four banks and the weight engine in one row](doc/images/sic_top_final.png)

![Bank partition after routing (route-r4)](doc/images/sic_bank_final.png)

![Weight-engine partition after routing (route-r5)](doc/images/sic_weight_final.png)

The design is **not signed off**. All three levels are laid out to GDS and
taken through a whole `signoff run` on the layouts of this commit range:
the bank of route-r4, the weight engine of route-r5 and the top of top-f2,
which was laid out against those two partitions' views. No level gives
SIGNOFF PASS; each miss stands in `signoff/pending` with its figure, and
`runs/runs.rst` gives the causes found. The partitions' finals were made
without the ECO stage (`SIC_ECO=0`), since an ECO's detailed routing of a
partition takes about an hour and would not have left time for the top.

## Targets and results

Bench figures come from `signoff run --only bench` on the RTL of commit
027d53e. Layout figures come from the sign-off runs of route-r4 (flow of
46a998f), route-r5 (flow and constraints of 31955a9) and top-f2 (flow of
1c733ee), recorded in `runs/signoff.csv`, and from the runs of
`runs/runs.rst`. CI passed in a fresh clone with an empty HOME on 3843074
(20.6 minutes) and again on 5abf155.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, func | WNS >= 0 | bank -34.0 ps (30 endpoints, `iss_in` to `iss_out` through hold buffers); weight engine -30.9 ps (8 endpoints); top -20.7 ps (1 endpoint, the scan feed from `scan_in[5]` into `u_bank3`) | route-r4, route-r5, top-f2 sign-off |
| Setup at SS, shift | WNS >= 0 | bank +8,966 ps; weight engine +225.8 ps; top +107.4 ps | same |
| Hold | WNS >= 0 at every corner | bank +10.8 ps at FF; weight engine -52.1 ps at FF (61 endpoints) and -28.1 ps at TT; top -6.3 ps at SS and -0.5 ps at TT on one input path into `u_skid`, +1.3 ps at FF | same |
| Flat timing over the hierarchy | passes | fails: func setup -62.1 ps at SS (40 endpoints, the scan feed into `u_bank3`), func hold -52.1 ps and shift hold -52.1 ps at FF (inside `u_weight`); shift setup +123.6 ps; every loaded driver annotated | `make flat-timing` on the same layouts |
| Placed WNS at SS, func | at least -50 ps | bank -4.9 ps, weight engine -2.3 ps | place-r15, place-r14 |
| Update interval per bank | at most 90 cycles | 86 | bench workload |
| One symbol of 1536 updates | at most 35,700 cycles | 33,092 | bench workload |
| Round trip, longest | at most 56 cycles | 52 | bench workload (monitor over APB) |
| Round trip spread over banks | 0 | 0 (52 cycles at each bank) | bench workload |
| SLVT share | at most 25% at each level | bank 11.3%, weight engine 7.4%, top 0.5% of the final layouts' logic cells | `make targets` on route-r4, route-r5, top-f2 |
| Outline | at most the area at RTL freeze | bank 26,868 um^2 (26,870), weight engine 21,521 um^2 (21,530), top 159,262 um^2 (159,270) | sign-off |
| Static IR drop | at most 3% per rail (partition share 1%) | bank 0.23%; weight engine 1.11% on VSS, over its share; top 2.42% on VDD and 2.54% on VSS at `u_weight`, over its 2.0% share | sign-off |
| Power | no target; reported | bank 31.4 mW, weight engine 34.9 mW at TT with the bench's activity; top 164.5 mW in all, of which 4.0 mW in its own cells | sign-off |
| Port-register skew | at most 50 ps | bank 10.8 ps; weight engine 51.8 ps at FF | sign-off |
| DRC, LVS, routing | no marker | bank and weight engine pass; top: routing clean (0 markers, 0 shorts), LVS and DRC pass (each failed only on its stale pending row) | sign-off |
| Coverage | at least 90% of lines and branches | 100% and 100% at every level | sign-off coverage |
| Cells (plan) | bank 22,000, weight 20,000, top 10,000 | bank 61,997, weight 36,665 synthesized (the specification gives each unit's count) | synthesis of 027d53e |

## Status

Closed:

- Specification, interface specification and design review (`doc/`).
- Bit-exact reference model with its convergence check (`make model`), and
  the expected results in `tests/cases/`.
- RTL of all three levels at full size with all 21 macros, `CMULTS` = 2.
  RTL freeze is declared in the specification on the sources of commit
  399d876; the weight engine's stream ports changed after it (027d53e),
  with the sign-off report as the reason, as the freeze note says.
- Testbench of twelve runs, passing on the RTL at every level; mutant
  checks pass at every level; coverage is 100% of lines and branches.
- Constraints for both modes at every level, with the port budgets in the
  specification's table (which also lists the ports that do not meet a
  register within one wire).
- Layout of all three levels to GDS, with their whole sign-off runs. The
  bank passes 27 checks (LVS, DRC, routing, IR, equivalence and RTL
  comparison, gate-level bench, crossings, clocks, power and the rest).
- Hand-off views of every level (`make handoff`): GDS, netlist, SPEF per
  corner, abstract LEF, Liberty models at SS, TT and FF, SDC per mode and
  port budgets, each read back in a fresh tool session. The abstracts and
  models are committed under `views/`, and sign-off's rebuilt check holds
  them equal to those that `make handoff` writes.

Open (each listed in `signoff/pending` with its figure, or below):

- Bank setup -34.0 ps at SS on `iss_in` to `iss_out`, where three hold
  buffers stand on each input path, and one slew pin (the input buffer of
  `iss_in_x[63]`, 355 ps).
- Weight engine: one tree buffer (`clkbuf_4_10__f_clk_regs`) stands 50 to
  90 um from the eight leaf buffers that it drives, whose inputs reach
  488 ps of slew; the registers behind them give the hold misses (-52.1 ps
  at FF), part of the setup miss (-30.9 ps) and most of the 65 slew pins.
  Port-register skew is 51.8 ps against 50 ps and the VSS drop 1.11%
  against the level's 1.0% share, at the clock root. Its sign-off run also
  failed equivalence, the RTL comparison, the gate-level bench and power on
  one item each, which asked for their stale rows in `signoff/pending` to
  be removed, and `sdc` on the return inputs' budget, which the
  configuration now gives as 550 ps; run again with `signoff run --only`
  on the same layout, all five pass.
- Top (top-f2): the scan feed from `scan_in[5]` crosses the strip into
  the far bank `u_bank3` and misses setup by 20.7 ps in the functional mode,
  which still times it; hold misses by 6.3 ps at SS on one input into the
  regressor skid; two APB outputs reach 345 and 327 ps of slew; and the
  static drop reaches 2.42% and 2.54% at the weight engine against the
  top's 2.0% share, since the engine's 34.9 mW, counted at the top for the
  first time, enters over its 21 M6 straps. The keep-outs in the top's grid
  removed the shorts and router markers of top-f1, and the split leaves its
  clock-pin slew miss. Its sign-off run (SIGNOFF FAIL, 22 checks passed)
  failed routing, LVS, DRC and clocks only on the item that asked for their
  stale rows in `signoff/pending` to be removed. The partitions' runs do not pass, so its levels check fails.
- Flat timing fails on the same causes: func setup -62.1 ps at SS on the
  scan feed into `u_bank3`, and func and shift hold -52.1 ps at FF inside
  the weight engine. `make targets` passes its floorplan, layout, round-trip
  and SDC parts and fails its clock-tree part, which reads the clock reports
  that the failing flat runs do not write. The scan flush of all seven
  chains and the four-state check pass on the final netlists.
- The ECO stage was not run on these layouts. It now reroutes the signal
  nets of the cells beside every changed cell and tries once more with the
  pins that the router named without access points (DRT-1231); that
  handling has not yet routed a partition clean.
- `make signoff` holds the whole chain, and detailed routes of different
  levels wait for each other under one lock so that two never share the
  machine's memory. It has not been run whole from a clean checkout: this
  commit's layouts were built stage by stage with `make` in one build
  folder, each level's ECO skipped with `SIC_ECO=0`.
- The scan links reordered by clock leaf cut the bank's hold buffers on
  scan inputs from 3,722 to 2,289 but raised the weight engine's from about
  none to 1,391; two SRAMs (the weight engine's SRAM 2 and the bank's
  quarter 3) stop 10 to 13 ps short of the 50 ps early clock.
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
partitions run side by side. On this machine, with six to eight threads a
stage, a bank took about 2.5 hours from floorplan to GDS (66 minutes in
detailed routing), the weight engine about 1.5 hours and the top about one
hour, and a partition's `signoff run` about 35 minutes on four threads.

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
