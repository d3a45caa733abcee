# Neston-VXU

Neston-VXU is the vector expression evaluator of an analytics query
accelerator, hardened as an arrayable ASAP7 macro at 1.0667 GHz (937.5 ps).
A column batch enters the west edge on a 256-bit AXI4-Stream, is stored in
six local banks, is combined by four 64-bit lanes under a microprogram, and
leaves at the east edge. The chip abuts 32 instances in rows of four, and a
register ring on its own clock loads the programs and reads status. `vxu` is
the block of release 1.1, and `vxu_halt` the same layout with halt on
overflow, a metal-only change of release 1.2. `vxu_1g2` lays out that RTL
at 833.3 ps in the same outline (release 1.3), and `vxu_compact` at
937.5 ps in 207.36 x 142.56 um, pin for pin with the base (plan, section
"Compact outline").

![routed vxu](runs/vxu_routed.png)

## Targets and results

| Target | Limit | `vxu` | `vxu_halt` | `vxu_1g2` | `vxu_compact` |
|---|---|---|---|---|---|
| clock period | 937.5 ps (grade 833.3) | 937.5 ps | 937.5 ps | 833.3 ps | 937.5 ps |
| setup at SS, `func`, `shift` | at least +40 ps (grade 0) | +65.4, +466.5 ps | +65.4, +466.6 ps | +54.3, +579.1 ps | +57.9, +693.5 ps |
| hold at FF, `func`, `shift` | at least +8 ps | +11.3, +11.3 ps | +9.0, +9.0 ps (patch path) | +11.8, +11.1 ps | +11.0, +11.0 ps |
| hold across the abutted edge, FF, flat | positive | +76.3 ps | not recorded | +74.0 ps | +71.5 ps |
| `clk` insertion, skew | 350, 80 ps | 263.6, 46.6 ps | 263.6, 46.6 ps | 258.5, 60.8 ps | 270.4, 75.1 ps |
| SLVT share | at most 35% | 4.9% | not recorded | 8.6% | 4.0% |
| die area, outline (um) | 34,500 um2 (compact 29,600) | 34,488 um2, 241.92 x 142.56 | as `vxu` | 34,488 um2, same outline | 29,561 um2, 207.36 x 142.56 |
| placed cells, utilization | about 50,000; 53% (compact 62.6%) | 52,766; 53.7% | as `vxu` | 53,618; 54.0% | 54,078; 63.1% |
| spare cells | about 1.5% | 744 (1.41%) | 744, 23 in service | 768 (1.43%) | 828 (1.53%) |
| power at TT on the workload (estimate) | none | 86.0 mW | 86.0 mW | 97.2 mW | 86.5 mW |
| static IR drop, block, chain, both (estimate) | 0.5, 1.5, 2% | 0.250, 0.467, 0.698% | 0.250, 0.467, 0.698% | 0.287, 0.554, 0.827% | 0.256, 0.502, 0.744% |
| step, shared pair, pass-through, issue to write (cycles) | 64, 128, 3, 9 | 64, 128, 3, 8 | 64, 128, 3, 8; halt 72 | 64, 128, 3, 8; halt 72 | 64, 128, 3, 8; halt 72 |
| coverage, lines and branches | 90% | 99.7, 99.6% | 99.7, 99.6% | 99.7, 99.6% | 99.7, 99.6% |
| mutants, main and control | 85%, 70% | 100, 95% | 100, 95% | 100, 95% | 100, 95% |
| chain coverage; mutants | 90%; 85% | 98.9, 98.7%; 90% | not recorded | 98.8, 98.5%; 90, 90% | 98.8, 98.5%; 90, 90% |
| views against flat timing (setup and hold, both modes, every port), SS, TT, FF | within 10 ps | 9.14, 6.50, 5.11 ps | 9.14, 6.50, 5.10 ps (`func`) | 7.97, 7.28, 5.22 ps | 5.18, 5.61, 5.17 ps |
| chain budgets, flat, setup SS, hold FF | at least 0 | +96.2, +16.4 ps | +82.5, +16.4 ps | +64.2, +14.9 ps | +38.0, +22.1 ps |
| hand-off set against sign-off | within 1 ps | within 0.54 ps | 6.86 ps off (listed miss) | within 0.28 ps | 7.27 ps off in `shift` (listed miss) |
| DRC windows, block; chain seam | no judged marker | all 375; all 64 (partly by GDS match) | all 375; all 64 | all 375; all 64 | 252 of 315 by 20 draws, no judged marker; chain open |
| sign-off, block | SIGNOFF PASS | PASS | PASS | PASS | PASS |
| sign-off, chain | SIGNOFF PASS | OPEN, 'tool:' rows | OPEN, 'tool:' rows | OPEN, 'tool:' rows | OPEN, 'tool:' rows |

The figures of `vxu` and `vxu_halt` are from run record "Release 1.2.1",
and run record "Release 1.3" rebuilt both byte for byte with every figure
unchanged. The SLVT share, edge hold and chain bench of `vxu` are from run
record "Release 1.1", which the release run of 1.2 measured again to the
last digit, and the DRC windows of both from run record "DRC over every
window". The figures of `vxu_1g2` are from run records "1.2 GHz
grade" and "Release 1.3", and those of `vxu_compact` from run record
"Compact outline". "Not recorded" means that no record gives the figure for
that block.

## Status

**The blocks `vxu`, `vxu_halt`, `vxu_1g2` and `vxu_compact` are signed off
(SIGNOFF PASS), the first three also with the release bars. The chains are
not (SIGNOFF OPEN)**: each is open only on four 'tool:' rows of
`signoff/pending` (slack, parasitics, DRC). Release 1.3 is tag `v1.3`, whose
release run at e5a97f0 passed 91 of 92 steps of `make signoff`, the one
failure being the listed hand-off miss below. The runs of `vxu_compact` and
its chain were made on the layout of 0a52e21, rebuilt from an empty build
folder, where `vxu` came out byte for byte too (run record "Compact
outline"). Release 1.4, which adds `vxu_compact`, is not tagged yet.

## Open items

- The command times the chains' output setup and input hold from the
  chain's clock port, finds no parasitics on the 288 abutted nets, and does
  not draw the SRAMs inside a stage, so their via pads break M4.W.3. `make
  chain_port_budgets`, `make flat_timing` and `make check_sram_pads` (and
  their `halt_`, `grade_` and `compact_` forms) stand in and pass.
- The chains' windows away from the abutted edge are outside the DRC cover,
  and no DRC sees the spacing of SRAMs across the edge (integration notes,
  "SRAMs at the abutted edge").
- The layout tool's timer takes two inputs of one gate on one net as
  switching together. It reads the patched hand-off set 6.86 ps below
  sign-off (`func`, SS) and the compact one 7.27 ps below (`shift`, SS);
  timed one by one both stay within 0.1 ps (run records "Hand-off timing of
  the patched block in two timers" and "Compact outline"). `make
  halt_handoff_timing` and `make compact_handoff_timing` fail on it.
- SRAM timing and power come from typical-only views and stated powers.
- One mutant of the block and five of the chain survive where no port can
  show them (`tb/README.rst`), and the bench is locked.
- DRC cover of `vxu_compact`: 20 seeded draws checked 252 of the 315 block
  windows with no judged marker; 63 block windows and the chain's 48 seam
  windows are unchecked (run record "Compact outline").
- Not run yet: the release run of all eight levels, `--release` at
  `vxu_compact` and at the chains, and tag `v1.4`.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | plan, interface specification, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file, listed in `rtl/vxu.f` |
| `sim/` | simulation models of the SRAM macros and the clock gate |
| `model/` | Python reference model and bench case generator |
| `tb/`, `tests/` | self-checking benches, their cases, the project's own checks |
| `constraints/` | timing constraints by level and mode |
| `flow/` | layout stages of both levels |
| `grade/`, `compact/` | make files and layout settings of the 1.2 GHz grade and the compact outline |
| `eco/` | the halt-on-overflow change as RTL and testbench patches, and notes of its metal-only layout patch |
| `scripts/` | checks that belong to no single tool |
| `tools/` | all that is specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits, the pending list |
| `runs/` | table of runs and a record of each run that decided something |

The plan describes the design, and the integration notes how a chip uses
it. Their section "Choosing a grade" compares the block with the grade.

## Building and checking

The build needs the four tools listed in `tools/README.rst`, with their
versions and the step that each runs, Verilator, OpenROAD, KLayout, Python 3
and the sign-off command `signoff`, which judges each level and which the
project needs as installed. Only its verdict SIGNOFF PASS counts as signed
off. The ASAP7 kit is taken from `$FLOW_HOME/platforms/asap7`. All results
go to `build/`, which is never committed.

The test command is `make ci`.

It runs the checks of every landing: the bench with coverage and mutants,
the function checks of every level, synthesis, the placements with their
floorplan checks, equivalence of the placed netlist, and the early
constraint checks. `make signoff` rebuilds every level from the sources to GDS, runs
`signoff run` on each and runs the project's own checks.

Every make target is listed in [Neston-VXU make targets](doc/make_targets.rst).
Earlier releases are in [Runs, section "Release history"](runs/README.rst).
