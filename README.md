# Waxahachie-SIC

Waxahachie-SIC is the frequency-domain self-interference estimator of a
subband full-duplex radio baseband. For each of 256 uplink resource-block
contexts it estimates an eight-tap complex leakage channel for two receive
chains by exponentially weighted recursive least squares with directional
forgetting. It is built in ASAP7 at 1.0 GHz as a top level (`sic_top`), four
identical matrix-bank partitions (`sic_bank`) and one weight-engine partition
(`sic_weight`), with 21 SRAM macros.

![Top level after its ECO (top-f7): four banks and the weight engine in one row, shown as their abstracts](doc/images/sic_top_final.png)

Release 1.1 is the design on this branch. Its RTL takes the rounding
dither of both updates from the update's tag (specification, section 2.2),
so that the weights converge in the interface's bank-interleaved stream
order, and its synthesis maps the multipliers' carry-save trees to the
kit's full adder cell, which with the smaller outlines gives fewer cells,
less area and less power (specification, section "Area and power
recovery"). Each level of it is laid out and gives **SIGNOFF PASS**: the
bank's layout bank-s11, the weight engine's eco-w5 and the top's top-f7.
Flat timing over the three layouts, the scan flush, the four-state check,
the bench, the multiplier proof and `make targets` pass on them, and
`signoff run --release` gives SIGNOFF PASS at every level. The tag `v1.1`
names release 1.1. Its hand-off views are built by `make handoff` (GDS,
gate-level netlist, SPEF at SS, TT and FF, abstract LEF, Liberty models at
SS, TT and FF, SDC of each mode and the partitions' port budgets); the
abstracts and models are committed under `views/`.

**Release 1.0** is the tag `v1.0` on commit ccacacf: on it `make -j3
signoff` from an empty build folder (run clean-1) signed every level off
and `signoff run --release` gave SIGNOFF PASS at every level. Its figures
are in the runs record, section "Chain from a clean checkout (clean-1)",
and it stays buildable from its tag.

The `signoff` command installed on the build machine is the project's
sign-off and a tool that the project needs; only SIGNOFF PASS counts as
signed off.

## Targets and results

The figures below are those of release 1.1's layouts. Sign-off figures come
from `signoff run --record` of each level (bank-s11 on 7eb7429, eco-w5 on
617e5ca, top-f7 on 46ad849), recorded in `runs/signoff.csv`; flat timing,
`make targets` and the placement checks ran on d2abc42 on the same build
folder. Runs record, sections "Weight engine's tree split at the central
SRAMs" and "Top on the partitions of the new RTL (top-f7) and the
project's checks", gives the runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, func | WNS >= 0 | bank +12.4 ps (`ret_in_valid` into the return clock gate); weight engine +11.8 ps (`rete_valid` into `return_context_q`); top +25.6 ps (output `m_wgt_tvalid`; +42.8 ps from `s_reg_tdata` into the skid buffer) | bank-s11, eco-w5, top-f7 sign-off |
| Setup at SS, shift | WNS >= 0 | bank +9,012 ps; weight engine +220.6 ps (output `m_wgt_tvalid` from `rst_raw_n`; +629.2 ps into a register); top +107.7 ps (`rst_n` to `m_wgt_tvalid`) | same |
| Hold | WNS >= 0 at every corner | bank +1.1 ps at FF (a scan link in `u_scalar`; +18.0 ps at SS); weight engine +1.4 ps at FF (a scan link in `u_snapshot`; +21.7 ps at SS); top +1.9 ps at FF (a scan link in `u_issue`; +10.9 ps at TT, +25.5 ps at SS) | same |
| Flat timing over the hierarchy | passes | passes all six runs: func setup +14.3 ps at SS, func hold +18.0 ps at SS and +1.1 ps at FF, shift setup +119.2 ps, shift hold +18.0 ps at SS and +1.1 ps at FF; every loaded driver annotated | `make flat-timing` |
| Placed WNS at SS, func | at least -50 ps | bank -15.1 ps, weight engine -12.1 ps | `make check-sic_bank`, `check-sic_weight` |
| Update interval per bank | at most 90 cycles | 86 | bench workload |
| One symbol of 1536 updates | at most 35,700 cycles | 33,092, which includes 15 cycles spent behind the bench's preamble (specification, section "Bench figures") | bench workload |
| Round trip, longest | at most 56 cycles | 52 | bench workload (monitor over APB) |
| Round trip spread over banks | 0 | 0 (52 cycles at each bank) | bench workload |
| Weights in the interface's stream order | within the formats' resolution | 1.78 LSB rms, worst 4 LSB (case `interleaved`, limit 4 LSB rms) | bench in sign-off |
| SLVT share | at most 25% at each level | bank 4.8%, weight engine 13.9%, top 0.4% of the final layouts' logic cells | `make targets` |
| Outline | at most the area at RTL freeze | bank 26,078 um^2 (26,870), weight engine 21,093 um^2 (21,530), top 155,132 um^2 (159,270) | sign-off |
| Static IR drop | at most 3% per rail (partition share 1%) | bank 0.23% (VDD) and 0.21% (VSS); weight engine 0.30% and 0.29%; top 0.83% and 0.72% (share 2.0%) | sign-off |
| Power | no target; reported | bank 28.79 mW, weight engine 33.37 mW at TT with the bench's activity; 152.6 mW for the whole block | sign-off |
| Port-register skew | at most 50 ps | bank 46.8 ps at SS; weight engine 22.8 ps at FF; top 24.8 ps at FF (worst corner of each) | sign-off |
| Clock-pin slew at TT | at most 60 ps | bank 27.9 ps; weight engine 27.2 ps; top 45.7 ps | sign-off |
| Signal slew | at most 320 ps | no pin over: bank worst 240 ps, weight engine 245.6 ps, top 223 ps | sign-off |
| DRC, LVS, routing | no marker | pass at every level | sign-off |
| Coverage | at least 90% of lines and branches | 100% and 100% at every level | sign-off coverage |
| Cells (plan) | bank 22,000, weight 20,000, top 10,000 | bank 54,029, weight engine 33,502, top 7,572 synthesized; the top's final layout holds 11,668 logic cells | sign-off, `make targets` |

Release 1.0's figures (layouts eco-b6, eco-w1, top-f5) for comparison:
bank 61,997 and weight engine 36,665 synthesized cells, cell area
8,906 um^2 and 5,674.7 um^2, power 31.5 mW, 34.6 mW and 164.6 mW for the
block, top outline 976.59 x 163.08 um.

## Status

Closed:

- Specification, interface specification and design review (`doc/`).
- Bit-exact reference model with its convergence check (`make model`), and
  the expected results in `tests/cases/`. The check runs every scenario in
  two orders, each context's updates back to back and the interface's
  stream order, and passes in both with equal figures.
- RTL of all three levels at full size with all 21 macros, `CMULTS` = 2.
  Both updates take their dither from the update's tag, and the issue bus
  carries the symbol number and subcarrier pair to the banks.
- Testbench of twelve runs, passing on the RTL and, inside each level's
  sign-off, on its synthesized and final netlists (the final netlists
  before the `core_reset` run's last step, see Open). The `ascending` run
  ends with the case `interleaved`, which holds each context's weights
  within 4 LSB rms of its channel in the interface's stream order (with a dither taken from a
  count of all updates it reads 25.9 to 31.0 LSB and fails); it rides in
  an existing run because sign-off takes twelve runs at most. The
  `oos_mismatch` run ends with two pairs in capture (test mode), which
  catches the clock gates' test enable stuck at 0. The `core_reset` run
  ends with a core reset in each clk cycle of a P readout, from its request
  to its completion, and reads `STATUS` and every `READ_DATA` word after
  each; `make bench-demo` shows it failing on a bank engine whose reset
  misses `beat_active_q`. Coverage is 100% of lines and branches at every
  level.
- Four-state check of the RTL (`make xcheck-rtl`, in CI): Yosys reads the
  RTL as synthesis does and Icarus runs the netlists' four-state check on
  it, which also requires `scan_out` at 0, as the RTL ties it. It passes;
  `make xcheck-rtl-demo` shows it failing on an RTL without the tie of
  `scan_out[1]`. No bench output can show that fault: the bench simulates
  two states, where an undriven bit reads 0 like the tie, and on the
  final netlist the port is chain 1's last flop.
- Constraints for both modes at every level, with the port budgets in the
  specification's table, including the hold split at the bank's bus ports.
  The placement check in shift times the registers behind clock gates
  held open by the test enable, found by query, and fails on every other
  unconstrained endpoint (`check-demo-shift` shows it failing on an output
  left unclocked).
- The bank: SIGNOFF PASS on bank-s11 (29 checks), views in
  `views/sic_bank`; `signoff run --release` on 5e5b4da gives SIGNOFF PASS
  with 30 checks.
- The weight engine: SIGNOFF PASS on eco-w5 (29 checks), views in
  `views/sic_weight`; `signoff run --release` on 46ad849 gives SIGNOFF PASS
  with 30 checks. Its register clock is split at the middle of the two
  central SRAMs into a west and an east tree (`cts_split_weight.tcl`),
  and its ECO buffers a full adder's net over the slew limit beside its
  driver (`eco_slew_weight.tcl`), since the kit's full adder has no
  stronger twin.
- The top: SIGNOFF PASS on top-f7 (30 checks), laid out by make against
  the views of bank-s11 and eco-w5; its views are in `views/sic_top`;
  `signoff run --release` on 48e6aa9 gives SIGNOFF PASS with 31 checks.
- The release runs ran on three commits as each level closed. The design
  and the layout scripts are the same on all three and on the tag; the
  later commits change documents, the flat-timing script and when the
  partitions' abstracts are made again.
- Flat timing over the three final layouts passes all six runs, including
  hold at SS in both modes; the scan flush of all seven chains, the
  four-state check, the multiplier proof and `make targets` pass.
- Hand-off views of every level from `make handoff` on 48e6aa9, each read
  back in a fresh tool session; `make views` leaves `views/` unchanged.
- Release 1.0 (tag `v1.0`, commit ccacacf), with its hand-off views.

Open (each listed in `signoff/pending` with its figure, or below):

- `make signoff` has not run in one call from a clean checkout for
  release 1.1. For release 1.0 it took two calls (clean-1, about 9 hours
  15 minutes in all), more than one working window.
- Cell counts: the bank (54,029 synthesized), the weight engine (33,502)
  and the top's final layout (11,668 logic cells) miss release 1.1's aims
  of 44,000, 28,000 and 10,000 after three attempts each; they are within
  the size check's allowance.
- Some SRAM clocks stopped short of the 50 ps early clock at release 1.0's
  tree stages (the weight engine's SRAM 2 and queue SRAM, the bank's
  quarter 0); release 1.1's trees have not been read for it.
- The ECO's own timing reads the test inputs free (the flow's constraints
  leave them free for hold repair), so its setup repair also works on scan
  paths timed at the functional clock. The swap step reads as sign-off
  does.
- Why the single tree of the weight engine (cts-r21) read +19.7 ps at the
  tree stage while its routed latencies missed by 187 ps was not read
  before the split tree replaced it.
- Mutant survivors that no port test can reach are listed in
  `runs/runs.rst`.
- The bench's reset in a P readout (f93542c) has run on the RTL at every
  level (`make ci`) and in sign-off's gate-level simulation on the
  synthesized netlists of the bank and the weight engine only; the layouts
  were not made again for it, so it has not run on the final netlists, and
  release 1.1's sign-off and release runs were made with the bench before it.

## Using the repository

| Command | What it does |
|---|---|
| `make model` | regenerates the bench's expected results in `tests/cases/` and runs the convergence check |
| `make bench` | builds the testbench with Verilator and runs its twelve runs (`make bench-demo` shows the `core_reset` run failing on a bank engine whose reset misses `beat_active_q`) |
| `make xcheck-rtl` | the four-state check on the RTL as Yosys reads it, with Icarus (`make xcheck-rtl-demo` shows it failing on an undriven `scan_out[1]`) |
| `make place-sic_bank` (`sic_weight`, `sic_top`) | synthesis, floorplan and placement of one level, with the placement check |
| `make finish-sic_bank` (`sic_weight`, `sic_top`) | the same through clock tree, routing, fill and GDS |
| `make -j3 signoff` | every level to GDS (each flow step on seven threads, `FLOW_CORES`) and through `signoff run`, then flat timing, scan flush, four-state checks of the netlists and of the RTL, bench and `make targets`; fails unless every level says SIGNOFF PASS and every own check passes |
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
and the stage keys keep what has finished. On release 1.1, the top
(top-f7) took 67 minutes from floorplan to GDS on seven threads (18.8
minutes and 10.8 GB in detailed routing, one ECO round), the weight
engine's ECO (eco-w5, two rounds and the swap) about 50 minutes, and the
top's `signoff run` about 50 minutes on eight threads, 44 of them in DRC.
Two make commands in one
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
