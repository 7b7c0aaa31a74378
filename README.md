# Waxahachie-SIC

Waxahachie-SIC is the frequency-domain self-interference estimator of a
subband full-duplex radio baseband. For each of 256 uplink resource-block
contexts it estimates an eight-tap complex leakage channel for two receive
chains by exponentially weighted recursive least squares with directional
forgetting. It is built in ASAP7 at 1.0 GHz as a top level (`sic_top`), four
identical matrix-bank partitions (`sic_bank`) and one weight-engine partition
(`sic_weight`), with 21 SRAM macros.

![Top level after routing (top-f1): four banks and the centre column in one row](doc/images/sic_top_final.png)

![Bank partition after routing (route-r1)](doc/images/sic_bank_final.png)

![Weight-engine partition after routing (route-r2)](doc/images/sic_weight_final.png)

The design is **not signed off**. All three levels have been laid out to
GDS and taken through a whole `signoff run`; each run fails on items that
`signoff/pending` lists with their figures (see Status). The weight engine's
layout of route-r2 has a functional fault in its clock tree (three SRAM
clock gates tapped behind other clock gates), which sign-off's equivalence
check found; the tap script is mended, and the engine's layout on it
(route-r3) passes those checks in a sign-off run of its own, but the top
has not yet been laid out against it.

## Targets and results

Bench figures come from `signoff run --only bench` on the RTL of commit
399d876 (unchanged since 16ed5da for the figures below). Layout figures come
from the runs of `runs/runs.rst`, with the run named, and from the sign-off
runs of the layouts that stand behind this commit: the bank of route-r1
(tree from the flow of c8c5068), the weight engine of route-r2 (flow of
c6c6021) and the top of top-f1 (constraints of eea17d0, laid out against the
partitions' views of route-r1 and route-r2). Their sign-off figures were
committed in ced9308 (`runs/signoff.csv`); CI passed in a fresh clone on
cf7fc87 (later commits change documents only).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, func | WNS >= 0 | bank -39.5 ps (9 endpoints); weight engine -64.5 ps (215 endpoints, the `s_obs_tvalid` fan-out); top -23.3 ps (4 endpoints, stream inputs of the weight engine) | route-r1, route-r2, top-f1 sign-off |
| Setup at SS, shift | WNS >= 0 | bank +8,960 ps; weight engine +210.9 ps; top +101.1 ps | same |
| Hold | WNS >= 0 at every corner | bank +7.8 ps at FF; weight engine -16.8 ps at FF (3 endpoints); top +4.2 ps at FF and -0.2 ps at SS (1 endpoint) | same |
| Flat timing over the hierarchy | passes | fails: func setup -61.8 ps at SS (137 endpoints), func hold -16.1 ps at FF (2 endpoints), shift hold -0.1 ps at FF (1 endpoint); shift setup +111.5 ps; every loaded driver annotated | `make flat-timing` on the same layouts |
| Clock over the hierarchy | reported | clk skew 227.7 ps with uncertainty in shift at SS, insertion delay 410.6 to 679.8 ps; the other three runs' figures are not taken by `make targets`, since their flat runs fail | `make targets` |
| Targets that sign-off does not measure | all met | floorplan, layout, round trip and SDC limits pass at every level; the clock-tree part fails for want of the failing flat runs' reports | `make targets` |
| Placed WNS at SS, func | at least -50 ps | bank -4.9 ps, weight engine -5.5 ps, top +11.2 ps | place-r9, place-r12, top-f1 |
| Update interval per bank | at most 90 cycles | 86 | bench workload |
| One symbol of 1536 updates | at most 35,700 cycles | 33,092 | bench workload (`signoff run --only bench` on the RTL of 027d53e) |
| Round trip, longest | at most 56 cycles | 52 | bench workload (monitor over APB) |
| Round trip spread over banks | 0 | 0 (52 cycles at each bank) | bench workload |
| SLVT share | at most 25% at each level | bank 11.2%, weight engine 8.8%, top 0.7% | route-r1, route-r2, top-f1 |
| Utilisation (placed) | bank 54%, weight engine 52% | bank 54.9%, weight engine 52.4% on the placed databases, as the floorplan check counts it (sign-off's count on the final layouts, with the tree and repair buffers: 58.0% and 56.7%) | place-r9, place-r12 (`make targets`), sign-off |
| Outline | strip of about 6:1 | 976.59 x 163.08 um (6.0:1) | top-f1 |
| Channels between partitions | at most 12 um | 10.8 um | top-f1 |
| Static IR drop | at most 3% per rail (bank share 1%) | bank 0.23%; weight engine not measured (its activity run fails); top 0.41% | sign-off |
| Power | no target; reported | bank 31.5 mW at TT with the bench's activity; top 4.0 mW in its own cells | sign-off |
| DRC, LVS | no marker | bank and weight engine pass; top: 9 router markers and 3 shorts to VSS beside u_bank0's west edge | sign-off |
| Scan | every chain flushes | 7 chains of the assembled final netlists flush (1,742, 78, 4 x 5,780 and 4,063 flops) | `make scan-flush` |
| Four-state check | no control output unknown after reset | passes on the assembled final netlists | `make xcheck` |
| Coverage | at least 90% of lines and branches | 100% and 100% at every level | sign-off coverage |
| Cells (plan) | bank 22,000, weight 20,000, top 10,000 | bank 61,997, weight 36,396 synthesized | route-r1, route-r2 |


## Status

Closed:

- Specification, interface specification and design review (`doc/`).
- Bit-exact reference model with its convergence check (`make model`), and
  the expected results in `tests/cases/`.
- RTL of all three levels at full size with all 21 macros, `CMULTS` = 2 (a
  Yosys mapping gave 37,184 bank cells at 2 and 46,699 at 3, so 2 is the
  value nearest the plan). RTL freeze is declared in the specification on
  the sources of commit 399d876, the last commit that changed `rtl/`.
- Testbench of twelve runs, passing on the RTL at every level; mutant
  checks pass at every level; coverage is 100% of lines and branches, and CI
  runs it.
- Constraints for both modes at every level; synthesis with Booth
  multipliers; floorplan and placement of all three levels within the
  -50 ps placement target.
- All three levels through clock tree, routing, fill and GDS, and a whole
  `signoff run` on each in both modes (this commit's layouts: bank
  route-r1, weight engine route-r2, top top-f1).
- The bank's sign-off passes 25 checks (LVS, DRC, IR, equivalence with the
  synthesized netlist and the RTL, gate-level bench, crossings, clocks,
  power and the rest); what fails is its setup (-39.5 ps) and slew at three
  pins, both listed.
- The project's own checks run on the final netlists: flat timing
  (`make flat-timing`, which fails, see below), the scan flush of all seven
  chains and the four-state check (`make scan-flush`, `make xcheck`, both
  pass). `make signoff` runs them with every level's sign-off.

Open (each listed in `signoff/pending` with its figure, or below):

- Weight engine (route-r2): three of its SRAM clock gates were joined to
  tree nets behind the update's own clock gates, so those SRAMs' clocks
  carry a second enable. Sign-off's equivalence check, its register
  comparison with the RTL and the gate-level bench fail on it, and power and
  IR cannot be measured, since their activity comes from that bench. The
  tap script now takes ungated tree nets only (5ba1be6). The engine laid out
  again on it (cts-r7, route-r3) passes equivalence, the RTL comparison,
  the gate-level bench, power (35.1 mW) and IR (0.98%) in its own sign-off
  run, and still misses setup by 63.2 ps, hold by 2.6 ps, slew at 55 pins
  and port-register skew (104.7 ps); the top has not been laid out or
  signed off against it, so this commit's figures for the engine and the
  top rest on route-r2.
- Weight engine setup -64.5 ps at SS on the fan-out of `s_obs_tvalid` to
  the skid's 215 enables, hold -16.8 ps at FF on 3 endpoints, 30 slew misses
  and port-register skew of 65.8 ps against 50 ps.
- Bank setup -39.5 ps and 3 slew misses. The ECO on the routed database
  closed both (eco-b1), but that run's repair created two nets without
  global-routing guides, which stayed open, so its layout is not used; the
  ECO of the committed script stopped in detailed routing on a pin without
  an access point (DRT-1231).
- Top (top-f1): setup -23.3 ps at SS on 4 stream inputs of the weight
  engine (the sum of the path's setup and hold slack is negative, so the
  engine's input budget or a register at its port is the fix), hold -0.2 ps
  on one input, slew of 630 ps at `scan_out[0]` and 368 ps at `scan_out[1]`,
  clock-pin slew of 61.9 ps against 60 ps at TT on 4 pins, and 9 router
  markers with 3 shorts to VSS where the west strip's VSS straps end 0.13 um
  from u_bank0's edge. The top's ECO stopped on those 8 markers. Its
  configuration gained the APB crossing entries and the unread APB inputs
  after the whole run; `signoff run --only structure,crossings` passes on
  the same layout.
- Flat timing fails: func setup -61.8 ps at SS (the weight engine's
  `s_obs_tvalid` fan-out), func hold -16.1 ps and shift hold -0.1 ps at FF.
  Its annotation check had counted 1,770 drivers without parasitics; all of
  them drive no net (the clock trees' dummy loads and eight unread APB
  inputs), and the check now counts only drivers that load a pin, with a
  demonstration that fails when a partition's parasitics are left out.
  `make targets` fails only in its clock-tree part, which reads the flat
  runs' reports.
- The top was laid out against the partitions' views before their ECOs, and
  those views were regenerated during the work, so `make` would lay the top
  out again from its floorplan. `make signoff` holds the whole chain (every
  level to GDS through the ECO stage, sign-off, flat timing, scan flush,
  four-state check, bench and targets) but has not been run whole from a
  clean checkout; this commit's finals were finished from their routed
  databases by the final stage's own steps where an ECO stopped, as the
  final stage now does by itself.
- The weight engine's final of route-r2 has had no ECO: its ECO was stopped
  for machine time, and the layout on mended taps (route-r3) came first.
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
| `make ci` | what CI runs (`.ci/run` calls it) |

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
- `runs/runs.rst`: the table of flow runs and a record of each run that
  decided something.
