# Neston-VXU

Neston-VXU is the vector expression evaluator of an analytics query
accelerator, hardened as an arrayable ASAP7 macro at 1.0667 GHz (937.5 ps).
A 256-row column batch enters the west edge on a 256-bit AXI4-Stream, is
stored in six local banks, is combined by four 64-bit lanes under a
microprogram of up to 128 instructions, and leaves at the east edge with the
columns that this stage passes on. The chip abuts 32 instances in rows of
four, and a 16-bit register ring on its own clock loads the programs and reads
status. The plan, the interface specification, the design review and the
integration notes are in `doc/`.

![routed vxu](runs/vxu_routed.png)

## Status

Release 1.2 is commit 3f0d4ae (tag `v1.2`). From a clean clone at that
commit, `make signoff` rebuilt all four levels from the sources to GDS, ran
the sign-off command on each and ran the project's own checks, 60 of 60 steps
(run record "Release 1.2"). It adds halt on overflow, `CONTROL` bit 2, as a
metal-only change on the spare cells of release 1.1: the patched block
`vxu_halt` and its chain `vxu_halt_chain` stand beside the unchanged block
`vxu` and chain `vxu_chain`. Release 1.1 is commit 15886f8 (tag `v1.1`,
run record "Release 1.1"): 744 spare cells in 62 islands for a metal-only
change (run record "Spare cells", `doc/spares.rst`). Release 1.0.1 is commit
ae16b48 (tag `v1.0.1`), whose hand-off SDCs stand alone, and release 1.0
commit dd51193 (tag `v1.0`).

**The block `vxu` is signed off: SIGNOFF PASS.** **The chain `vxu_chain` is
not: SIGNOFF OPEN.** Every item that fails at the chain is a row of
`signoff/pending` whose reason starts with 'tool:', with an own check that
stands in for it and passes in `make signoff`:

| Open at the chain | Why | Stand-in |
|---|---|---|
| output setup and input hold budgets | the chain is timed through the stages' Liberty views, so the command counts the budgets from the chain's clock port instead of the mean arrival at the stages' registers | `make chain_port_budgets`, every port, abutted net and scan link timed flat from the mean arrival |
| parasitics of the 288 abutted nets | they join the stages' pins by abutment, with no wire for the chain's extraction | `make flat_timing` and `make chain_port_budgets` |
| DRC rule M4.W.3 at the SRAMs | the command draws the black-box SRAMs at the block but not inside a hardened stage, so the grid's via pads on their supply bars stand alone | `make check_sram_pads` |

With its release bars (`--release`), where an open item fails, the block gives SIGNOFF PASS and the chain SIGNOFF FAIL on the same three checks.

**The patched block `vxu_halt` of release 1.2 is signed off: SIGNOFF PASS;
its chain `vxu_halt_chain` is SIGNOFF OPEN on the same 'tool:' rows as
`vxu_chain`.** `CONTROL` bit 2 stops a program at its first overflow
(interface specification, section Halt on overflow). The RTL and testbench
change is a patch in `eco/`, and the layout change a metal-only patch on the
spare cells of release 1.1: 20 spare gates and 3 spare flops wired in, no
cell added, moved or removed, and the GDS differs from release 1.1's only on
V1 to M7 (run records "Halt on overflow", "Release 1.2"). With the release
bars `vxu_halt` gives SIGNOFF PASS and `vxu_halt_chain` SIGNOFF FAIL on the
same three checks as `vxu_chain`.

![patch of release 1.2](runs/vxu_halt_patch.png)

| Target, `vxu_halt` beside `vxu` | Limit | `vxu` | `vxu_halt` |
|---|---|---|---|
| setup at SS, `func` and `shift` | at least +40 ps | +65.4, +466.5 ps | +65.4, +466.6 ps |
| hold at FF, both modes | at least +8 ps | +11.3 ps | +9.0 ps, on the new scan link into `spare_54_flop0` (a path of the patch); +11.3 ps elsewhere |
| cells added, moved, removed | 0 | | 0, 0, 0 (`[frozen]`: placement, base layers, pins, outline unchanged) |
| DRC of the windows with changed wiring | no judged marker | | 0 in twelve draws, which checked all 21 windows ("DRC of the halt patch in the windows with changed wiring") |
| hand-off set timed alone against sign-off | within 1 ps | within 0.54 ps | within 0.08 ps, but setup at SS (`func`) 6.86 ps below sign-off's: a listed miss ("Release 1.2") |
| equivalence with the patched RTL | proved | | `equiv` and `rtl` pass; `make halt_layout_equivalence` proves the layout netlist |
| insertion and skew, every register and SRAM pin | 350, 80 ps | 263.6, 46.6 ps | 263.6, 46.6 ps with the three new sinks |
| halt-mode step | stated: 72 cycles | | 72 |
| coverage, mutants (patched RTL) | 90%; 85% and 70% | 99.7/99.6%; 100/95% | 99.7/99.6%; 100/95% |
| views against flat timing of the chain | within 10 ps | 9.14 ps | 9.14 ps (`vxu_halt_chain`) |

Both columns are from the release run at 3f0d4ae (run record "Release
1.2"). The RTL froze at commit 2d87956, with two later changes that the flat
timing of the chain called for (run record "RTL freeze"). Every figure below
is from the release run at 15886f8 unless its row names another run; the
release run of 1.2 measured each of them again, to the last digit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup at SS and hold at FF, 5% OCV, both modes | 937.5 ps, and from release 1.1 at least +40 ps and +8 ps | setup +65.4 ps, hold +11.3 ps | "Release 1.1" |
| stream port budgets at the block | 465 ps | met within the slack above | same |
| die area | at most 34,500 um2 | 34,488 um2 (241.92 x 142.56 um) | same |
| placed standard cells | about 50,000 | 52,766 (42,043 synthesized; 744 spare and 124 tie cells) | same |
| utilization (cells, taps and macros over the core) | 53% | 53.7% | same |
| aspect, west to east over south to north | 1.7 | 1.697 | same |
| pins: twins at equal offsets and layers, clocks, resets and scan on the south edge, supplies on M7 | as planned | met on the database and the LEF (`make check_floorplan`, `make check_lef_pins`) | same |
| `clk` insertion delay and skew at every register and SRAM clock pin | 350 ps, 80 ps | 263.6 ps, 46.6 ps (`make clock_check`) | same |
| SLVT share | at most 35% | 4.9% (`make slvt_share`) | same |
| static drop, block share | 0.5% | 0.250% of VDD at 86.0 mW (estimate: SRAM power as stated) | same |
| step over three pairs | 64 cycles | 64 | same |
| step with two of its slots in one pair | 128 cycles | 128 | same |
| pass-through, one stage and two | 3 and 6 cycles | 3 and 6 | same |
| issue to bank write | at most 9 cycles | 8 | same |
| coverage of lines and branches, block and chain | 90% | 99.7% and 99.6%, 98.9% and 98.7% | same |
| mutants caught, block and chain | 85% | 100%, 90% | same |
| DRC of the block | no judged marker | 0 in the default draw (75 of 375 windows); 0 in twelve draws of the patched block (232 windows, 212 of them outside the patch's changes and so release 1.1's layout shape for shape) | "Release 1.2", "DRC of the halt patch in the windows with changed wiring" |
| chain port budgets, timed flat from the mean register arrival | 465 ps, 2.0 ns | met: setup +96.2 ps at SS, hold +16.4 ps at FF | "Release 1.1" |
| hold across the abutted edge at FF, timed flat | positive | +76.3 ps | same |
| Liberty views against flat timing of the chain, both modes | within 10 ps | 9.14 ps at SS, 6.50 at TT, 5.11 at FF | same |
| hand-off set timed alone against sign-off, setup at SS and hold at FF, both modes | within 1 ps | within 0.54 ps (`make handoff_timing`) | same |
| static drop of the chain, fed at the bumps | 1.5% | 0.467% at 172.2 mW (estimate) | same |
| spare cells | about 750, 1.5% | 744 in 62 islands, 1.41% of the placed cells | same, "Spare cells" |
| `vxu` sign-off | SIGNOFF PASS | SIGNOFF PASS | same |
| `vxu_chain` sign-off | SIGNOFF PASS | SIGNOFF OPEN, every open item a 'tool:' row | same |

Also open, each with its reason in the run records:

- The DRC deck has checked 232 of the block's 375 windows over twelve draws on the patched block, none with a judged marker. Outside the 20 windows where the patched GDS differs, the patched block is release 1.1's layout shape for shape (`make halt_gds_windows`), so those draws checked release 1.1's layout there too. 143 windows of the block have not been checked by any draw on this layout; none holds wiring that the patch changed ("DRC of the halt patch in the windows with changed wiring"). The deck covered 167 of the chain's 832 windows in the release run.
- The patched hand-off set, timed alone, reads setup at SS (`func`) 6.86 ps below sign-off, on the path through the spare NAND2 of island 49, where OpenROAD's timer reads sign-off's figure; `make halt_handoff_timing` with the sign-off comparison fails on it ("Release 1.2").
- SRAM timing and power come from typical-only views and stated powers, so power and drop are estimates.
- One mutant of the block and five of the chain (three of the main draw and two of the control draw) survive where no port can show them; `tb/README.rst` gives the reason for each.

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

The test command is `make ci`.
