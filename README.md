# Neston-VXU

Neston-VXU is the vector expression evaluator of an analytics query
accelerator, hardened as an arrayable ASAP7 macro at 1.0667 GHz (937.5 ps).
A column batch enters the west edge on a 256-bit AXI4-Stream, is stored in
six local banks, is combined by four 64-bit lanes under a microprogram, and
leaves at the east edge. The chip abuts 32 instances in rows of four, and a
register ring on its own clock loads the programs and reads status. Four
blocks are shipped, each a layout of its own: `vxu`, the base; `vxu_halt`,
which adds halt on overflow (release 1.2) in the same outline; `vxu_1g2`,
that RTL at 833.3 ps (release 1.3); and `vxu_compact`, that RTL at 937.5 ps
in 207.36 x 142.56 um, pin for pin with the base (plan, section "Compact
outline").

![routed vxu](runs/ingress_bypass_vxu_routed.png)

## Targets and results

| Target | Limit | `vxu` | `vxu_halt` | `vxu_1g2` | `vxu_compact` |
|---|---|---|---|---|---|
| clock period | 937.5 ps (grade 833.3) | 937.5 ps | 937.5 ps | 833.3 ps | 937.5 ps |
| setup at SS, `func`, `shift` | at least +40 ps (grade 0) | +62.3, +693.7 ps | +80.6, +701.0 ps | +54.0, +597.9 ps | +66.2, +698.8 ps |
| hold at FF, `func`, `shift` | at least +8 ps | +9.0, +9.0 ps | +8.3, +8.3 ps | +12.3, +12.3 ps | +13.1, +13.1 ps |
| hold across the abutted edge, FF, flat | positive | +83.1 ps | +81.5 ps | +82.7 ps | +73.1 ps |
| `clk` insertion, skew | 350, 80 ps | 261.2, 56.0 ps | 258.7, 45.2 ps | 266.9, 69.4 ps | 240.8, 45.4 ps |
| SLVT share | at most 35% | 5.0% | 5.5% | 10.6% | 4.6% |
| die area, outline (um) | 34,500 um2 (compact 29,600) | 34,488 um2, 241.92 x 142.56 | as `vxu` | as `vxu` | 29,561 um2, 207.36 x 142.56 |
| placed cells, utilization | about 50,000; 53% (compact 62.6%) | 53,215; 54.1% | 55,265; 54.4% | 54,305; 54.2% | 54,352; 63.3% |
| spare cells | about 1.5% | 744 (1.40%) | 744 (1.35%) | 768 (1.41%) | 828 (1.52%) |
| power at TT on the workload (estimate) | none | 86.3 mW | 86.5 mW | 97.2 mW | 86.4 mW |
| static IR drop, block, chain, both (estimate) | 0.5, 1.5, 2% | 0.249, 0.463, 0.701% | 0.250, 0.468, 0.699% | 0.287, 0.521, 0.793% | 0.454, 0.502, 0.773% |
| step, shared pair, pass-through, issue to write (cycles) | 64, 128, 3, 9 | 64, 128, 3, 8 | 64, 128, 3, 8; halt 72 | 64, 128, 3, 8; halt 72 | 64, 128, 3, 8; halt 72 |
| coverage, lines and branches | 90% | 99.7, 99.6% | 99.7, 99.6% | 99.7, 99.6% | 99.7, 99.6% |
| mutants, main and control | 85%, 70% | 100, 95% | 100, 95% | 100, 95% | 100, 95% |
| chain coverage; mutants | 90%; 85% | 98.9, 98.7%; 90, 90% | 98.8, 98.5%; 90, 90% | 98.8, 98.5%; 90, 90% | 98.8, 98.5%; 90, 90% |
| views against flat timing (setup and hold, both modes, every port), SS, TT, FF | within 10 ps | 9.79, 8.19, 5.79 ps | 8.44, 7.09, 6.08 ps | 8.76, 7.64, 6.41 ps | 7.75, 6.70, 5.49 ps |
| chain budgets, flat, setup SS, hold FF | at least 0 | +58.8, +10.6 ps | +100.5, +16.4 ps | +19.7, +15.4 ps | +87.8, +19.8 ps |
| hand-off set against sign-off | within 1 ps | 6.19 ps off in `shift` (listed miss); 0.51 ps one by one | 7.22 ps off in `shift` (listed miss); 0.72 ps one by one | 7.29 ps off in `shift` (listed miss); 0.055 ps one by one | 1.00 ps off in `func` (listed miss); 0.016 ps one by one |
| DRC, block | no judged marker | 219 of 375 windows by 7 seeded draws, none | 158 of 375 by 3, none | 161 of 375 by 3, none | 142 of 315 by 3, none |
| sign-off, block | SIGNOFF PASS | PASS | PASS | PASS | PASS |
| sign-off, chain | SIGNOFF PASS | OPEN, 'tool:' rows | OPEN, 'tool:' rows | OPEN, 'tool:' rows | OPEN, 'tool:' rows |

Every figure is from run record "Pass-through beats ahead of a waiting
stored beat", made on the layouts of commit 115aba2, where all four blocks
were laid out from the RTL in which a pass-through beat no longer waits
behind the bank pair of a stored beat. The DRC row counts the windows that
seeded draws checked, beside the sign-off run's own draw; the covers of
earlier releases checked other layouts.

## Status

**The four blocks are signed off (SIGNOFF PASS) on their new layouts. The
chains are not (SIGNOFF OPEN)**: each is open only on four 'tool:' rows of
`signoff/pending` (slack, parasitics, DRC). Release 1.3 is tag `v1.3`. The
compact outline and the layouts above are not tagged as a release.

## Open items

- The command times the chains' output setup and input hold from the
  chain's clock port, finds no parasitics on the 288 abutted nets, and does
  not draw the SRAMs inside a stage, so their via pads break M4.W.3. `make
  chain_port_budgets`, `make flat_timing` and `make check_sram_pads` (and
  their `halt_`, `grade_` and `compact_` forms) stand in and pass.
- DRC of the new layouts covers 42% to 58% of each block's windows and a
  fifth of each chain's. No DRC sees the spacing
  of SRAMs across the abutted edge (integration notes, "SRAMs at the
  abutted edge").
- The layout tool's timer takes two inputs of one gate on one net as
  switching together, which puts the hand-off sets of all four blocks 1.0 to
  7.3 ps below sign-off by default. Timed one by one they are within 0.72 ps
  (`make handoff_timing_one_by_one` and its forms), and `make
  handoff_timing` and its forms fail.
- Three faults put by hand into the new ingress lines are caught by no run:
  two need `STAGE` or `CONTROL.run` to change inside a pass-through column,
  one a full skid buffer behind a waiting stored beat. A pass-through beat
  taken behind a one-beat stored column that waits for a full slot waits
  with it (139 cycles in a probe), which the interface does not bound.
- The reference model answers a READ of `PROGRAM0` to `PROGRAM3` with the
  current program word, where the RTL returns a copy taken when `READBACK`
  was written; no case of the bench shows the difference.
- The early check of CI fails a stream budget below the specification's,
  but a grade SDC with a larger one (465 ps for 413.3 ps) is stricter and
  passes it.
- SRAM timing and power come from typical-only views and stated powers.
- One mutant of the block and five of the chain survive where no port can
  show them (`tb/README.rst`), and the bench is locked.
- The rules of the metal-only patch of releases 1.2 and 1.3
  (`eco/halt_metal.mk`, `flow/halt_eco.tcl`) are kept but no make file
  includes them; they run at commit 16e90e0.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | plan, interface specification, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file, listed in `rtl/vxu.f` |
| `sim/` | simulation models of the SRAM macros and the clock gate |
| `model/` | Python reference model and bench case generator |
| `tb/`, `tests/` | self-checking benches, their cases and patches, the project's own checks |
| `constraints/` | timing constraints by level and mode |
| `flow/` | layout stages of both levels |
| `grade/`, `compact/` | make files and layout settings of the 1.2 GHz grade and the compact outline |
| `eco/` | the halt-on-overflow change as RTL and testbench patches, its make file and settings, and the rules of its earlier metal-only patch |
| `scripts/` | checks that belong to no single tool |
| `tools/` | all that is specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits, the pending list |
| `runs/` | table of runs and a record of each run that decided something |

The plan describes the design, and the integration notes how a chip uses
it. Their sections "Choosing a grade" and "Choosing an outline" compare the
blocks.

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
constraint check of every level. `make signoff` rebuilds every level from
the sources to GDS, runs `signoff run` on each and runs the project's own
checks.

Every make target is listed in [Neston-VXU make targets](doc/make_targets.rst).
Earlier releases are in [Runs, section "Release history"](runs/README.rst).
