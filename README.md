# Neston-VXU

Neston-VXU is the vector expression evaluator of an analytics query
accelerator, hardened as an arrayable ASAP7 macro at 1.0667 GHz (937.5 ps).
A 256-row column batch enters the west edge on a 256-bit AXI4-Stream, is
stored in six local banks, is combined by four 64-bit lanes under a
microprogram of up to 128 instructions, and leaves at the east edge with the
columns that this stage passes on. The chip abuts 32 instances in rows of
four, and a 16-bit register ring on its own clock loads the programs and reads
status. Three blocks ship, all in one outline with the same pins. `vxu` is
the block of release 1.1, and `vxu_halt` is the same layout with halt on
overflow (`CONTROL` bit 2) added in release 1.2 by a metal-only change on its
spare cells. `vxu_1g2`, the 1.2 GHz grade of release 1.3, is a layout of its
own of `vxu_halt`'s RTL at 833.3 ps, for chips that run the block at 1.2 GHz;
the integration notes, section "Choosing a grade", compare them. The plan,
the interface specification, the design review and the integration notes are
in `doc/`.

![routed vxu](runs/vxu_routed.png)

## Targets and results

| Target | Limit | `vxu` | `vxu_halt` | `vxu_1g2` | Run |
|---|---|---|---|---|---|
| setup at SS, 5% OCV, `func` and `shift` | 937.5 ps, at least +40 ps from release 1.1; `vxu_1g2`: 833.3 ps, at least 0, aim +10 ps | +65.4, +466.5 ps | +65.4, +466.6 ps | +54.3, +579.1 ps at 833.3 ps | "Release 1.2.1", "Release 1.3" |
| hold at FF, both modes | at least +8 ps | +11.3 ps | +9.0 ps on the new scan link into `spare_54_flop0`, a path of the patch, and +11.3 ps elsewhere | +11.8, +11.1 ps | "Release 1.2.1", "Release 1.3" |
| stream port budgets at the block | 465 ps; `vxu_1g2`: 413.3 ps | met within the slack above | not recorded | met within the slack above | "Release 1.1", "Release 1.3" |
| die area | at most 34,500 um2 | 34,488 um2 (241.92 x 142.56 um) | as `vxu` | 34,488 um2 (241.92 x 142.56 um) | "Release 1.2.1", "Release 1.3" |
| placed standard cells | about 50,000 | 52,766 (42,043 synthesized, 744 spare and 124 tie cells) | as `vxu` | 53,618 (42,101 synthesized, 768 spare and 128 tie cells) | "Release 1.2.1", split from "Release 1.1", "Release 1.3" |
| utilization (cells, taps and macros over the core) | 53% | 53.7% | as `vxu` | 54.0% | "Release 1.2.1", "Release 1.3" |
| aspect, west to east over south to north | 1.7 | 1.697 | as `vxu` (outline unchanged) | 1.697 (outline of release 1.1) | "Release 1.1", "Release 1.2.1", "Release 1.3" |
| pins: twins at equal offsets and layers, clocks, resets and scan on the south edge, supplies on M7 | as planned | met on the database and the LEF (`make check_floorplan`, `make check_lef_pins`) | LEF and pin table equal to `vxu`'s (`make halt_check_lef`, `make halt_check_lef_pins`) | LEF and pin table equal to `vxu`'s (`make grade_check_lef`, `make grade_check_lef_pins`) | "Release 1.1", "Release 1.2.1", "Release 1.3" |
| `clk` insertion delay and skew at every register and SRAM clock pin | 350 ps, 80 ps | 263.6, 46.6 ps | 263.6, 46.6 ps with the three new sinks | 258.5, 60.8 ps | "Release 1.2.1", "Release 1.3" |
| SLVT share | at most 35% | 4.9% (`make slvt_share`) | not recorded | 8.6% (`make grade_slvt_share`) | "Release 1.1", "Release 1.3" |
| static drop of the block, of the chain fed at the bumps, and the two together | 0.5%, 1.5%, 2% | 0.250% at 86.0 mW, 0.467% at 172.2 mW, 0.698% (estimates, SRAM power as stated) | 0.250%, 0.467%, 0.698% (estimates) | 0.287% at 97.2 mW (1.2 GHz), 0.554% at 194.5 mW, 0.827% (estimates) | "Release 1.2.1", "Release 1.3" |
| step over three pairs | 64 cycles | 64 | not recorded | 64 | "Release 1.1", "Release 1.3" |
| step with two of its slots in one pair | 128 cycles | 128 | not recorded | 128 | "Release 1.1", "Release 1.3" |
| pass-through, one stage and two | 3 and 6 cycles | 3 and 6 | not recorded | 3 and 6 | "Release 1.1", "Release 1.3" |
| issue to bank write | at most 9 cycles | 8 | not recorded | 8 | "Release 1.1", "Release 1.3" |
| halt-mode step | 72 cycles, as stated | `vxu_halt` only | 72 | 72 | "Release 1.2.1", "Release 1.3" |
| cells added, moved, removed by the patch | 0 | `vxu_halt` only | 0, 0, 0 (`[frozen]`: placement, base layers, pins and outline unchanged) | not applicable: a layout of its own | "Release 1.2.1" |
| layers that differ from release 1.1 | metal and via only | `vxu_halt` only | V1 to M7, in 20 of the 21 DRC windows with changed wiring | every layer: a layout of its own, in the outline and pins of release 1.1 | "Release 1.2.1" |
| equivalence | proved | `equiv` and `rtl` pass | `equiv` and `rtl` pass against the patched RTL, and `make halt_layout_equivalence` proves the layout netlist | `equiv` and `rtl` pass against the grade's RTL (the halt patch) | "Release 1.2.1", "Release 1.3" |
| coverage of lines and branches, block | 90% | 99.7%, 99.6% | 99.7%, 99.6% on the patched RTL | 99.7%, 99.6% on the grade's RTL | "Release 1.2.1", "Release 1.3" |
| mutants caught, block, main and control draws | 85%, 70% | 100%, 95% | 100%, 95% on the patched RTL | 100%, 95% on the grade's RTL | "Release 1.2.1", "Release 1.3" |
| coverage and mutants, chain | 90%, 85% | 98.9% and 98.7%, 90% (`vxu_chain`) | not recorded | 98.8% and 98.5%, 90% and 90% (`vxu_1g2_chain`) | "Release 1.1", "Release 1.3" |
| DRC of the block | no judged marker | 0 in the default draw; 7 seeded draws check 198 windows with 0 judged, and the other 177 count from the draws of `vxu_halt`, where both GDS agree | 0 in 53 seeded draws that check all 375 windows | 0 in 59 seeded draws that check all 375 windows | "Release 1.2.1", "DRC over every window", "Release 1.3" |
| chain port budgets timed flat from the mean register arrival, setup at SS and hold at FF | 465 ps, 2.0 ns; `vxu_1g2_chain`: 413.3 ps, 2.0 ns | +96.2, +16.4 ps (`vxu_chain`) | +82.5, +16.4 ps (`vxu_halt_chain`) | +64.2, +14.9 ps (`vxu_1g2_chain`) | "Release 1.2.1", "Release 1.3" |
| hold across the abutted edge at FF, timed flat | positive | +76.3 ps | not recorded | +74.0 ps (`vxu_1g2_chain`) | "Release 1.1", "Release 1.3" |
| Liberty views against flat timing of the chain at SS, TT and FF | within 10 ps | 9.14, 6.50, 5.11 ps (both modes in "Release 1.1") | 9.14, 6.50, 5.10 ps (`func`) | 7.97, 7.28, 5.22 ps (worst of both modes) | "Release 1.2.1", "Release 1.3" |
| hand-off set timed alone against sign-off, setup at SS and hold at FF, both modes | within 1 ps | within 0.54 ps (`make handoff_timing`) | within 0.08 ps, except setup at SS in `func`, 6.86 ps below sign-off (a listed miss, from the layout tool's timer taking two inputs of one gate as switching together) | within 0.28 ps (`make grade_handoff_timing`) | "Release 1.2.1", "Hand-off timing of the patched block in two timers", "Release 1.3" |
| spare cells | about 750, 1.5% | 744 in 62 islands, 1.41% of the placed cells | the same 744, of which 23 are in service (20 gates, 3 flops) | 768 in 64 islands, 1.43% of the placed cells, all free ("Neston-VXU spare cells, 1.2 GHz grade") | "Release 1.1", "Spare cells", "Release 1.2.1", "1.2 GHz grade" |
| sign-off of the block | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | "Release 1.2.1", "Release 1.3" |
| sign-off of the chain | SIGNOFF PASS | SIGNOFF OPEN (`vxu_chain`), every open item a 'tool:' row | SIGNOFF OPEN (`vxu_halt_chain`) on the same rows | SIGNOFF OPEN (`vxu_1g2_chain`) on the same rows | "Release 1.2.1", "Release 1.3" |

The Run column names the run record that gave each figure. Every "Release
1.3" figure is from the release run at e5a97f0, which rebuilt `vxu` and
`vxu_halt` byte for byte with every figure unchanged, and the grade byte for
byte as its sign-off runs in "1.2 GHz grade". Every "Release
1.2.1" figure is from the release run at c6b0af0, which rebuilt the layouts
of release 1.2 byte for byte and measured each of release 1.2's figures again,
unchanged. Figures from "Release 1.1"
are of `vxu`, from the release run at 15886f8, and the release run of 1.2
measured each of them again, to the last digit. A cell that reads "not
recorded" has no figure for that block in the records that its row names,
and "as `vxu`" stands only where the record says that the figure is
unchanged.

## Status

Release 1.3 is tag `v1.3`; its release run was made at commit e5a97f0, and
the tag adds only documents: the run's record, the integration notes' section
"Choosing a grade" and this README. From a clean clone, `make signoff`
rebuilt all six levels from the sources to GDS, ran the sign-off command on
each and ran the project's own checks, 91 of 92 steps passing in 164.5
minutes; the one that fails is the patched hand-off set's timing against
sign-off, the listed miss below (run record "Release 1.3"). **The blocks
`vxu`, `vxu_halt` and `vxu_1g2` are signed off (SIGNOFF PASS), also with the
release bars (`--release`). The chains `vxu_chain`, `vxu_halt_chain` and
`vxu_1g2_chain` are not (SIGNOFF OPEN)**, and every item open at them is a
row of `signoff/pending` whose reason starts with 'tool:', four rows at each
chain on three checks (slack, parasitics and DRC), listed below. The layouts
of `vxu`, `vxu_halt` and their chains are those of release 1.2, byte for
byte, and every figure of theirs is unchanged. Full seeded DRC draws have
checked every one of the 375 windows of `vxu_halt`, `vxu` and `vxu_1g2`, and
all 64 windows along the abutted edge of each chain, with no judged marker
(run records "DRC over every window" and "Release 1.3").
Earlier releases and the picture of the patch are in `runs/README.rst`.

## Open items

- Output setup and input hold budgets at the chains. The command times the
  chain through the stages' Liberty views and counts the budgets from the
  chain's clock port instead of the mean arrival at the stages' registers.
  `make chain_port_budgets` times every port, abutted net and scan link flat
  from the mean arrival instead, and passes.
- Parasitics of the 288 abutted nets at the chains. They join the stages'
  pins by abutment, with no wire for the chain's extraction. `make
  flat_timing` and `make chain_port_budgets` stand in.
- DRC rule M4.W.3 at the SRAMs of the chains. The command draws the black-box
  SRAMs at the block but not inside a hardened stage, so the grid's via pads
  on their supply bars stand alone. `make check_sram_pads` stands in.
  At `vxu_halt_chain` the `halt_` forms of these three stand-ins run, and
  at `vxu_1g2_chain` their `grade_` forms.
- The chains' windows away from the abutted edge are not part of the DRC
  cover; the 64 within one window of it are checked by eleven full draws of
  `vxu_halt_chain` and counted at `vxu_chain` by GDS comparison, and at
  `vxu_1g2_chain` by draws of its own (run records "DRC over every window"
  and "Release 1.3"). The SRAMs of neighbouring instances of `vxu` and
  `vxu_halt` meet across the edge, and those of `vxu_1g2` stand 2.16 um
  apart, all as black boxes, so no DRC here sees their spacing (integration
  notes, "SRAMs at the abutted edge" and "Choosing a grade").
- The patched hand-off set, timed alone in the layout tool's timer, reads
  setup at SS (`func`) 6.86 ps below sign-off. That timer takes two inputs
  of one gate on one net (`_50235_`, A1 and B1) as switching together, and
  sign-off takes them one by one; timed so, it reads 0.09 ps below sign-off
  (run record "Hand-off timing of the patched block in two timers"). `make
  halt_handoff_timing` with the sign-off comparison fails on it in `make
  signoff`.
- SRAM timing and power come from typical-only views and stated powers, so
  power and drop are estimates.
- One mutant of the block and five of the chain (three of the main draw and
  two of the control draw) survive where no port can show them.
  `tb/README.rst` gives the reason for each. At `vxu_1g2` the one control
  survivor is the same as at `vxu_halt` (`status_acknowledge` in the ring
  crossing), and the bench is locked, so no test was added for it.

## 1.2 GHz grade

The grade `vxu_1g2` of release 1.3 lays out the halt-on-overflow RTL of
release 1.2 at 833.3 ps (1.2 GHz) in the outline, with the pins, spare rule
and flow of release 1.1, and keeps 1.08 um between its outer SRAMs and the
west and east edges, so that SRAMs of abutted instances no longer meet. Its
chain is `vxu_1g2_chain`. The RTL is unchanged, and the one layout attempt
met the period with +54.3 ps of setup at SS and +11.1 ps of hold at FF (run
record "1.2 GHz grade"). Everything of the grade sits in its own files
(`grade/`, `constraints/vxu_1g2_*.sdc`, `signoff/vxu_1g2*.toml`,
`doc/spares_1g2.*`), and `vxu` and `vxu_halt` rebuild byte for byte. `make
grade_handoff` gives its hand-off set in `build/vxu_1g2/handoff`.
Its DRC cover is complete: 59 seeded draws checked all 375 windows of the
block and 8 draws all 64 seam windows of the chain, with no judged marker
(run record "Release 1.3").

![routed vxu_1g2](runs/vxu_1g2_routed.png)

## Repository

| Folder | Contents |
|---|---|
| `doc/` | the plan, the interface specification, the design review and the integration notes |
| `rtl/` | the SystemVerilog RTL, one module per file, listed in `rtl/vxu.f` |
| `sim/` | our own simulation models of the three SRAM macros and the clock-gate cell |
| `model/` | the Python reference model and the generator of the bench cases |
| `tb/`, `tests/` | the self-checking benches, their cases, and the project's own checks |
| `constraints/` | timing constraints by level and mode |
| `flow/` | the layout stages of both levels, one script each |
| `grade/` | the 1.2 GHz grade: its make file, which runs the base's rules on the grade's folders, and its layout settings |
| `eco/` | the halt-on-overflow change of release 1.2, as patches on the RTL and testbench that make applies to copies, and the notes of its metal-only layout patch (`flow/halt_eco.tcl`) |
| `scripts/` | checks and scripts that belong to no single tool |
| `tools/` | everything that is specific to the synthesis, layout, simulation and equivalence tools, with their versions and the step each runs |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and checking

The build needs the four tools listed in `tools/README.rst`, Verilator,
OpenROAD, KLayout, Python 3 and the sign-off command `signoff`, which judges
each level and which the project needs as installed. The ASAP7 kit is taken
from `$FLOW_HOME/platforms/asap7`. All results go to `build/`, which is never
committed, and each stage is redone only when the content of its inputs
changes.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing: the bench with coverage and mutants, the two-lane simulation, synthesis, placement with its floorplan check, equivalence of the placed netlist, and the early constraint checks of both levels |
| `make bench` | every bench run in Verilator |
| `make synth` | synthesis of `vxu` |
| `make place`, `make route`, `make gds`, `make views` | the block's layout to detailed placement, to the routed database, its GDS, and the hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin map) |
| `make chain` | the two-instance level `vxu_chain` to GDS |
| `make signoff` | every level from the sources to GDS, `signoff run` on each, and the project's own checks of the targets that sign-off does not measure (`SIGNOFF_ARGS=--record` passes options to every run) |
| `make handoff` | the hand-off set in `build/handoff`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner, the SDC of each mode and the pin map, with a manifest of sizes and checksums |
| `make handoff_timing` | the hand-off set timed alone, with the kit's Liberty: worst setup and hold of each mode at each corner, failing on a port without a budget (`HANDOFF_SIGNOFF=build/signoff/vxu/report.json` also compares setup at SS and hold at FF with sign-off's, within 1 ps) |
| `make spare_table`, `make check_spare_table` | the tables of the spare islands and instances in `doc/`, regenerated from the final layout, and their check |
| `make flat_timing`, `make chain_port_budgets` | the chain timed through the views against flat timing, and its port budgets timed flat |
| `make check_sram_pads`, `make check_lef_pins`, `make check_pin_map` | the SRAM pad check, the pin rules on the LEF, and the pin map document against the views |
| `make halt_rtl`, `make halt_synth`, `make halt_equivalence`, `make halt_size` | the patched copies of the halt-on-overflow change, their synthesis and equivalence check, and the change's size against the base netlist (`eco/README.rst`) |
| `make halt_layout`, `make halt_gds`, `make halt_layout_equivalence`, `make halt_picture` | the metal-only layout patch of the change on the spare cells of the routed base, its GDS, the proof of its netlist against the patched RTL, and the picture of the patch |
| `make halt_handoff`, `make halt_handoff_timing` | the hand-off set of the patched block in `build/handoff_halt`, held to release 1.1's pins and spare places, and its timing alone (run record "Release 1.2") |
| `make halt_changed_windows`, `make halt_drc_cover`, `make halt_gds_windows` | the DRC windows that hold the patch's changed wiring, with their nets, the seeded `drc` draws that covered each, and the check that the patched GDS differs from release 1.1's in those windows only (run record "DRC of the halt patch in the windows with changed wiring") |
| `make halt_views`, `make halt_chain`, `make halt_flat_timing`, `make halt_chain_port_budgets`, `make halt_check_lef`, `make halt_check_chain` | the views of the patched block, its chain `vxu_halt_chain` to GDS, their flat timing and budgets, and the checks that the patched LEF and the chain keep release 1.1's pins, outline and layout (run record "Chain of release 1.2") |
| `make grade_synth`, `make grade_route`, `make grade_gds`, `make grade_views`, `make grade_chain` | the 1.2 GHz grade and its chain; any base target X runs for the grade as `make grade_X` (run record "1.2 GHz grade") |
| `make grade_handoff`, `make grade_handoff_timing`, `make grade_check_lef` | the grade's hand-off set in `build/vxu_1g2/handoff` with its timing alone, and the check that its LEF and pin table equal the base's |
| `make drc_cover`, `make grade_drc_cover` | the tables of the seeded DRC draws that checked each window of the blocks and each chain window along the abutted edge, from the draw folders `build/signoff/cover_LEVEL_sSEED` (run records "DRC over every window" and "Release 1.3") |

The test command is `make ci`.
