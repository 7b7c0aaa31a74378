# Waxahachie-SIC

Waxahachie-SIC is the frequency-domain self-interference estimator of a
subband full-duplex radio baseband. For each of 256 uplink resource-block
contexts it estimates an eight-tap complex leakage channel for two receive
chains by exponentially weighted recursive least squares with directional
forgetting. It is built in ASAP7 at 1.0 GHz as a top level (`sic_top`), four
identical matrix-bank partitions (`sic_bank`) and one weight-engine partition
(`sic_weight`), with 21 SRAM macros.

![Top level after placement: four banks and the centre column in one row](doc/images/sic_top_placed.png)

The design is **not signed off**. RTL, testbench, reference model,
constraints and the flow through placement exist for every level. Clock tree,
routing, GDS and the whole sign-off run are not done yet (see Status).

## Targets and results

Bench figures come from the workload run of `signoff run --only bench` on
commit 44d029e. Layout figures come from the placement runs of
`runs/runs.rst`, with the run named. No figure comes from a routed layout.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, func | 1.0 GHz, WNS >= 0 at sign-off | placed WNS: bank -55.9 ps, weight engine -60.1 ps, top +43.5 ps | place-r5, place-r4, place-r6 |
| Update interval per bank | at most 90 cycles | 86 | bench workload |
| One symbol of 1536 updates | at most 35,700 cycles | 33,091 | bench workload |
| Round trip, longest | at most 56 cycles | 52 | bench workload (monitor over APB) |
| Round trip spread over banks | 0 | 0 | bench workload |
| SLVT share | at most 25% at each level | weight 17.2%, bank capped at 24%, top 0.4% | place-r4, place-r5, place-r6 |
| Utilisation | bank 54%, weight engine 52% | bank 55.0% (old outline run), weight engine 52.3% | place-r1 outline, place-r4 |
| Outline | strip of about 6:1 | 967.95 x 158.76 um (6.1:1) | place-r6 |
| Channels between partitions | at most 12 um | 10.8 um | place-r6 |
| Pin edges and middle thirds | as specified | floorplan check passes at the top | place-r6 |
| Cells (plan) | bank 22,000, weight 20,000, top 10,000 | bank 59,272, weight 41,474 synthesized; top 9,016 placed | place-r1, place-r2, place-r6 |
| Hold at FF, IR drop, layers, DRC, LVS | as specified | not run | none |

## Status

Closed on this commit:

- Specification, interface specification and design review (`doc/`).
- Bit-exact reference model with its convergence check (`make model`), and
  the expected results in `tests/cases/`.
- RTL of all three levels at full size with all 21 macros, `CMULTS` = 2. A
  Yosys mapping before the flow gave 37,184 bank cells at `CMULTS` = 2 and
  46,699 at 3, so 2 is the value nearest the plan.
- Testbench of twelve runs, all passing on the RTL at every level; mutant
  checks pass at every level. Coverage passed at the bank and weight engine
  (lines and branches at least 90%) on the RTL before commit eda798f and has
  not been run since, nor at the top.
- Constraints for both modes at every level; synthesis and placement of all
  three levels; `--early` sign-off runs pass at every level in CI.

Open:

- Placed setup slack misses the -50 ps placement target at the bank
  (-55.9 ps) and the weight engine (-60.1 ps); the limiting paths are the
  16x16 partial-product multipliers under the 25% SLVT limit.
- Cell counts are well above the plan (bank 2.7 times, weight engine 2.1
  times), although within the size check's allowance.
- The top's own placement check fails on four reset endpoints bounded only by
  `set_max_delay`; shapes east of the die in the top picture are not yet
  explained.
- Clock tree, routing, GDS, hand-off views, the whole `signoff run`, flat
  timing, the scan flush and the four-state simulation are not done.
- Mutant survivors that no port test can reach are listed in
  `runs/runs.rst`: a redundant strobe in the bank, the reset of the partitions'
  issue registers (cleared in the same cycle as the top's), and the clock
  gates' test enable, which only a scan-mode run would show.
- `signoff/pending` lists each miss with its figure.

## Using the repository

| Command | What it does |
|---|---|
| `make model` | regenerates the bench's expected results in `tests/cases/` and runs the convergence check |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make place-sic_bank` (`sic_weight`, `sic_top`) | synthesis, floorplan and placement of one level, with the placement check |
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
