# Halt on overflow (release 1.2)
# The base RTL and testbench stay as they are. The change is applied to copies in build/vxu_halt,
# which the level vxu_halt synthesizes, simulates and proves.

HALT_DIR := build/vxu_halt
HALT_RTL_PATCH := eco/halt_rtl.patch
HALT_TB_PATCH := eco/halt_tb.patch
HALT_FILES := $(HALT_DIR)/rtl/vxu.f

.PHONY: halt_rtl halt_synth halt_equivalence halt_size test_apply_patch test_cone_diff

halt_rtl: $(HALT_DIR)/rtl.applied $(HALT_DIR)/tb.applied

# Patched copies
$(HALT_DIR)/rtl.sha256: FORCE
	@$(STAMP) $@ $(sort $(wildcard rtl/*)) $(HALT_RTL_PATCH) scripts/apply_patch.sh

$(HALT_DIR)/rtl.applied: $(HALT_DIR)/rtl.sha256
	scripts/apply_patch.sh rtl $(HALT_RTL_PATCH) $(HALT_DIR)
	touch $@

# The bench's pass-through patch, then the testbench change where there is one, applied to one copy
# of tb/. Both were made against the locked testbench, and the pass-through patch adds lines only
# below the last hunk of the halt patch, so each applies without an offset in this order and in no
# other.
$(HALT_DIR)/tb.sha256: FORCE
	@$(STAMP) $@ $(sort $(wildcard tb/*)) $(BENCH_TB_PATCH) $(wildcard $(HALT_TB_PATCH)) scripts/apply_patch.sh

$(HALT_DIR)/tb.applied: $(HALT_DIR)/tb.sha256
	mkdir -p $(HALT_DIR)
	cat $(BENCH_TB_PATCH) $(wildcard $(HALT_TB_PATCH)) > $(HALT_DIR)/tb.patch
	scripts/apply_patch.sh tb $(HALT_DIR)/tb.patch $(HALT_DIR)
	touch $@

# Synthesis, with the script and constraints of the base
HALT_SYNTH_DIR := $(HALT_DIR)/synth
HALT_SYNTH_RUN = $(call synthesize,vxu,$(HALT_FILES),constraints/vxu_func.sdc,$(HALT_SYNTH_DIR),$(VXU_PARAMETERS))

halt_synth: $(HALT_SYNTH_DIR)/vxu.v $(HALT_SYNTH_DIR)/vxu.sdc

$(HALT_SYNTH_DIR)/inputs.sha256: $(HALT_DIR)/rtl.applied FORCE
	@$(STAMP) $@ --list $(HALT_FILES) constraints/vxu_func.sdc tools/synth.tcl $(PLATFORM_FILES) \
	    --text "$(SYNTH_VERSION)" --text "$(HALT_SYNTH_RUN)"

$(HALT_SYNTH_DIR)/vxu.v $(HALT_SYNTH_DIR)/vxu.sdc &: $(HALT_SYNTH_DIR)/inputs.sha256
	rm -rf $(HALT_SYNTH_DIR)/stages
	$(HALT_SYNTH_RUN)
	cp constraints/vxu_func.sdc $(HALT_SYNTH_DIR)/vxu.sdc
	cat $(HALT_SYNTH_DIR)/summary.txt

# Equivalence of the patched netlist with the patched RTL
HALT_EQUIV_DIR := $(HALT_DIR)/equivalence
HALT_EQUIV_NETLIST ?= $(HALT_SYNTH_DIR)/vxu.v
HALT_EQUIV_STAGES ?= $(HALT_SYNTH_DIR)/stages
HALT_EQUIV_RUN = $(call prove_equal,vxu,$(HALT_FILES),$(HALT_EQUIV_NETLIST),$(HALT_EQUIV_STAGES),$(HALT_EQUIV_DIR),$(VXU_PARAMETERS))

halt_equivalence: $(HALT_EQUIV_DIR)/passed

$(HALT_EQUIV_DIR)/inputs.sha256: $(HALT_EQUIV_NETLIST) $(HALT_DIR)/rtl.applied FORCE
	@$(STAMP) $@ --list $(HALT_FILES) $(HALT_EQUIV_NETLIST) tools/equiv.sh scripts/drop_ports.py $(SS_LIBS) $(SRAM_LIBS) \
	    --text "$(EQUIV_VERSION)" --text "$(SYNTH_VERSION)" --text "$(HALT_EQUIV_RUN)"

$(HALT_EQUIV_DIR)/passed: $(HALT_EQUIV_DIR)/inputs.sha256
	rm -f $@
	$(HALT_EQUIV_RUN)
	touch $@

# The patch step on bad patches
test_apply_patch:
	tests/test_apply_patch.sh

# Size of the change: added registers, registers whose function changed, and the cells of changed
# fan-in cones. With the mode bit held at its reset value (QN high), no register may change.
halt_size: $(SYNTH_DIR)/vxu.v $(HALT_SYNTH_DIR)/vxu.v
	python3 scripts/cone_diff.py $(SYNTH_DIR)/vxu.v $(HALT_SYNTH_DIR)/vxu.v --function --list > $(HALT_DIR)/size.txt
	python3 scripts/cone_diff.py $(SYNTH_DIR)/vxu.v $(HALT_SYNTH_DIR)/vxu.v --function \
	    --tie u_ring.u_cdc.halt_on_overflow.QN=1 > $(HALT_DIR)/size_mode_off.txt
	grep -v '^    ' $(HALT_DIR)/size.txt
	grep '^registers whose inputs differ in function' $(HALT_DIR)/size_mode_off.txt
	grep -q '^registers whose inputs differ in function .*: 0$$' $(HALT_DIR)/size_mode_off.txt

# The size script on small netlists and on bad ones, with the libraries of their cells
test_cone_diff:
	tests/test_cone_diff.sh $(foreach lib,$(SS_LIBS),$(if $(or $(findstring SEQ_LVT,$(lib)),$(findstring _RVT_,$(lib))),$(lib)))

# Layout patch
# A scripted stage on the routed database of release 1.1 that wires spare cells only. It reads the
# base's final database and its scan chain report, and writes the patched final files.
HALT_LAYOUT_DIR := $(HALT_DIR)/layout
HALT_FINAL_DIR := $(HALT_DIR)/final
HALT_LAYOUT_THREADS := 4
HALT_BASE_SCAN_REPORT := $(LAYOUT_DIR)/reports/scan_chains.rpt
HALT_SCAN_REPORT := $(HALT_LAYOUT_DIR)/reports/scan_chains.rpt

.PHONY: halt_layout halt_gds

halt_layout: $(HALT_FINAL_DIR)/vxu.def
halt_gds: $(HALT_FINAL_DIR)/vxu.gds

$(HALT_BASE_SCAN_REPORT): $(LAYOUT_DIR)/8_scan_stitch.odb

$(HALT_LAYOUT_DIR)/halt_eco.sha256: $(FINAL_DIR)/vxu.odb $(HALT_BASE_SCAN_REPORT) FORCE
	@$(STAMP) $@ flow/halt_eco.tcl $(LAYOUT_COMMON) $(FINAL_DIR)/vxu.odb $(HALT_BASE_SCAN_REPORT) \
	    --text "$(PNR) $(PNR_VERSION)"

$(HALT_FINAL_DIR)/vxu.def $(HALT_FINAL_DIR)/vxu.odb $(HALT_FINAL_DIR)/vxu.v $(HALT_FINAL_DIR)/vxu.spef \
    $(HALT_SCAN_REPORT) $(HALT_LAYOUT_DIR)/reports/halt_eco.rpt &: $(HALT_LAYOUT_DIR)/halt_eco.sha256
	mkdir -p $(HALT_LAYOUT_DIR)/logs
	cp $(FINAL_DIR)/vxu.odb $(HALT_LAYOUT_DIR)/base.odb
	LAYOUT_DIR=$(HALT_LAYOUT_DIR) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_TOOL_OPTIONS=$(PNR_OPTIONS) \
	    HALT_FINAL_DIR=$(HALT_FINAL_DIR) HALT_SCAN_REPORT=$(HALT_BASE_SCAN_REPORT) \
	    $(PNR) -no_init -threads $(HALT_LAYOUT_THREADS) -exit flow/halt_eco.tcl > $(HALT_LAYOUT_DIR)/logs/halt_eco.log 2>&1 \
	    || { tail -n 20 $(HALT_LAYOUT_DIR)/logs/halt_eco.log; exit 1; }
	rm -f $(HALT_LAYOUT_DIR)/base.odb

# GDS of the patched layout, through the merge of the base
$(HALT_FINAL_DIR)/gds.sha256: $(HALT_FINAL_DIR)/vxu.def FORCE
	@$(STAMP) $@ $(HALT_FINAL_DIR)/vxu.def scripts/merge_gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(CELL_GDS)

$(HALT_FINAL_DIR)/vxu.gds: $(HALT_FINAL_DIR)/gds.sha256
	$(PYTHON_EXE) scripts/merge_gds.py $(HALT_FINAL_DIR)/vxu.def $@ --top vxu \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS),--lef $(lef)) \
	    $(foreach gds,$(CELL_GDS),--gds $(gds)) > $(HALT_LAYOUT_DIR)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(HALT_LAYOUT_DIR)/logs/gds.log; exit 1; }
	tail -n 1 $(HALT_LAYOUT_DIR)/logs/gds.log

# Picture of the patch: the rerouted nets and the spares in service, from the patch stage's report
.PHONY: halt_picture
halt_picture: $(HALT_FINAL_DIR)/patch.png

$(HALT_FINAL_DIR)/patch.png: $(HALT_FINAL_DIR)/vxu.def $(HALT_LAYOUT_DIR)/reports/halt_eco.rpt flow/halt_picture.tcl
	PICTURE_DEF=$(HALT_FINAL_DIR)/vxu.def PICTURE_REPORT=$(HALT_LAYOUT_DIR)/reports/halt_eco.rpt \
	    PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init flow/halt_picture.tcl > $(HALT_LAYOUT_DIR)/logs/halt_picture.log 2>&1 \
	    || { tail -n 20 $(HALT_LAYOUT_DIR)/logs/halt_picture.log; exit 1; }
	test -s $@ || { echo "halt_picture: no picture written"; tail -n 20 $(HALT_LAYOUT_DIR)/logs/halt_picture.log; exit 1; }

# DRC windows that hold changed wiring
# The windows of the sign-off draws' grid that hold a wire or via of a net that the patch added or
# rerouted, with those nets, and the seeded drc draws (halt_drc_seedN) that covered each of them.
HALT_DRC_DIR := $(HALT_DIR)/drc
HALT_CHANGED_WINDOWS := $(HALT_DRC_DIR)/changed_windows.txt
HALT_DRC_DRAWS ?= $(patsubst %/drc,%,$(sort $(wildcard build/signoff/halt_drc_seed*/drc)))

.PHONY: halt_changed_windows halt_drc_cover test_changed_windows test_drc_window_cover halt_gds_windows \
    test_gds_diff_windows drc_cover drc_cover_blocks drc_cover_chains test_drc_cover

halt_changed_windows: $(HALT_CHANGED_WINDOWS)

$(HALT_CHANGED_WINDOWS): $(FINAL_DIR)/vxu.def $(HALT_FINAL_DIR)/vxu.def scripts/changed_windows.py scripts/drc_grid.py \
    $(TECH_LEF)
	mkdir -p $(HALT_DRC_DIR)
	python3 scripts/changed_windows.py $(FINAL_DIR)/vxu.def $(HALT_FINAL_DIR)/vxu.def --lef $(TECH_LEF) --output $@

halt_drc_cover: $(HALT_CHANGED_WINDOWS)
	@test -n "$(HALT_DRC_DRAWS)" || { echo "halt_drc_cover: no drc draw in build/signoff/halt_drc_seed*"; exit 1; }
	$(PYTHON_EXE) scripts/drc_window_cover.py $(HALT_DRC_DRAWS) --windows $(HALT_CHANGED_WINDOWS) --list

# The windows in which the patched GDS differs from release 1.1's, which must all be among the
# listed ones: outside them the patched block is release 1.1's layout, shape for shape, and a DRC
# draw of the patched block there checks release 1.1's layout too.
halt_gds_windows: $(HALT_CHANGED_WINDOWS) $(FINAL_DIR)/vxu.gds $(HALT_FINAL_DIR)/vxu.gds
	$(PYTHON_EXE) scripts/gds_diff_windows.py $(FINAL_DIR)/vxu.gds $(HALT_FINAL_DIR)/vxu.gds --windows $(HALT_CHANGED_WINDOWS) \
	    | tee $(HALT_DRC_DIR)/gds_windows.txt

# DRC over every window
# Full seeded draws of drc, each in build/signoff/cover_LEVEL_sSEED, checked on the final GDS of
# each level; make signoff does not run them. The tables name the draw that checked each window of
# the blocks and each chain window within one window of the abutted edge, and count a window of the
# second level of a pair where its GDS equals the first one's over that window and its neighbours.
# runs/drc_cover/seeds_*.txt list the windows of every seed read.
COVER_DIR := build/drc_cover
COVER_COMMIT ?= $(shell git rev-parse --short HEAD)
cover_draws = $(patsubst %/report.json,%,$(sort $(wildcard build/signoff/cover_$(1)_s*/report.json)))
CHAIN_SEAM_UM := 259.2

drc_cover: drc_cover_blocks drc_cover_chains

drc_cover_blocks: $(FINAL_DIR)/vxu.gds $(HALT_FINAL_DIR)/vxu.gds
	mkdir -p $(COVER_DIR)
	$(PYTHON_EXE) scripts/drc_cover.py --level vxu_halt --draws $(call cover_draws,vxu_halt) \
	    --gds $(HALT_FINAL_DIR)/vxu.gds --other vxu --other-draws $(call cover_draws,vxu) --other-gds $(FINAL_DIR)/vxu.gds \
	    --commit $(COVER_COMMIT) --sram-lef $(SRAM_LEFS) --seeds-read runs/drc_cover/seeds_vxu.txt runs/drc_cover/seeds_vxu_halt.txt \
	    --threads 4 --table $(COVER_DIR)/blocks.csv --report $(COVER_DIR)/blocks.txt

drc_cover_chains:
	mkdir -p $(COVER_DIR)
	$(PYTHON_EXE) scripts/drc_cover.py --level vxu_halt_chain --draws $(call cover_draws,vxu_halt_chain) \
	    --gds $(HALT_CHAIN_DIR)/final/vxu_chain.gds --other vxu_chain --other-draws $(call cover_draws,vxu_chain) \
	    --other-gds $(CHAIN_FINAL_DIR)/vxu_chain.gds --die 518.4 151.2 --grid 52 16 --seam $(CHAIN_SEAM_UM) \
	    --allowed-rule M4.W.3 --commit $(COVER_COMMIT) --sram-lef $(SRAM_LEFS) \
	    --seeds-read runs/drc_cover/seeds_vxu_halt_chain.txt --threads 4 \
	    --table $(COVER_DIR)/chains.csv --report $(COVER_DIR)/chains.txt

# The scripts on small made-up inputs, and on bad ones
test_drc_cover:
	$(PYTHON_EXE) tests/test_drc_cover.py

test_changed_windows:
	python3 tests/test_changed_windows.py

test_drc_window_cover:
	$(PYTHON_EXE) tests/test_drc_window_cover.py

test_gds_diff_windows:
	$(PYTHON_EXE) tests/test_gds_diff_windows.py

# Equivalence of the patched layout's netlist with the patched RTL
# No synthesis of the patched RTL made this netlist, so the check runs without a synthesis's stages.
# With the base's stages it gave no answer in 12 minutes, and without them it proves in under one.
HALT_LAYOUT_EQUIV_DIR := $(HALT_DIR)/layout_equivalence
HALT_LAYOUT_EQUIV_THREADS := 4
HALT_LAYOUT_EQUIV_RUN = $(call prove_equal,vxu,$(HALT_FILES),$(HALT_FINAL_DIR)/vxu.v,none,$(HALT_LAYOUT_EQUIV_DIR),$(VXU_PARAMETERS))

.PHONY: halt_layout_equivalence

halt_layout_equivalence: $(HALT_LAYOUT_EQUIV_DIR)/passed

$(HALT_LAYOUT_EQUIV_DIR)/inputs.sha256 $(HALT_LAYOUT_EQUIV_DIR)/passed: EQUIV_THREADS := $(HALT_LAYOUT_EQUIV_THREADS)

$(HALT_LAYOUT_EQUIV_DIR)/inputs.sha256: $(HALT_FINAL_DIR)/vxu.v $(HALT_DIR)/rtl.applied FORCE
	@$(STAMP) $@ --list $(HALT_FILES) $(HALT_FINAL_DIR)/vxu.v tools/equiv.sh scripts/drop_ports.py $(SS_LIBS) $(SRAM_LIBS) \
	    --text "$(EQUIV_VERSION)" --text "$(SYNTH_VERSION)" --text "$(HALT_LAYOUT_EQUIV_RUN)"

$(HALT_LAYOUT_EQUIV_DIR)/passed: $(HALT_LAYOUT_EQUIV_DIR)/inputs.sha256
	rm -f $@
	$(HALT_LAYOUT_EQUIV_RUN)
	touch $@

# Scan shift through every chain of the patched netlist, in the order of the stage's chain report,
# which also names the spares in service
HALT_CHECKS_DIR := $(CHECKS_DIR)/halt
HALT_SCAN_BAD := $(HALT_CHECKS_DIR)/scan_bad

.PHONY: halt_scan_shift halt_scan_shift_bad

halt_scan_shift halt_scan_shift_bad: SCAN_REPORT = $(HALT_SCAN_REPORT)

halt_scan_shift: $(CELL_MODELS) $(HALT_FINAL_DIR)/vxu.v
	$(call scan_shift,$(HALT_CHECKS_DIR)/scan,$(HALT_FINAL_DIR)/vxu.v)

# The same check with a spare in service taken off its chain, and with a report that leaves the
# spares in service out, so that their wiring breaks the spare rule
halt_scan_shift_bad: $(CELL_MODELS) $(HALT_FINAL_DIR)/vxu.v
	mkdir -p $(HALT_SCAN_BAD)
	python3 tests/scan/damage_netlist.py $(HALT_FINAL_DIR)/vxu.v $(HALT_SCAN_REPORT) $(HALT_SCAN_BAD)/unchain/vxu.v \
	    --fault service_unchain | tee $(HALT_SCAN_BAD)/unchain.txt
	! ( $(call scan_shift,$(HALT_SCAN_BAD)/unchain,$(HALT_SCAN_BAD)/unchain/vxu.v) )
	flop=$$(sed -n 's/^damage_netlist: \(.*\) taken off .*/\1/p' $(HALT_SCAN_BAD)/unchain.txt) && \
	    grep -qF "chains, not $$flop" $(HALT_SCAN_BAD)/unchain/trace.log && \
	    chain=$$(awk -v flop="$$flop" '$$1 ~ /^[0-9]+$$/ && $$2 == flop {print $$1}' $(HALT_SCAN_REPORT)) && \
	    test "$$(grep -o '^scan: chain . FAIL' $(HALT_SCAN_BAD)/unchain/sim.log | tr -dc 0-9)" = "$$chain"
	mkdir -p $(HALT_SCAN_BAD)/unlisted
	grep -v '^in_service ' $(HALT_SCAN_REPORT) > $(HALT_SCAN_BAD)/unlisted/scan_chains.rpt
	! python3 tests/scan/scan_chains.py $(HALT_FINAL_DIR)/vxu.v $(HALT_SCAN_BAD)/unlisted/scan_chains_pkg.sv \
	    --report $(HALT_SCAN_BAD)/unlisted/scan_chains.rpt --cells $(CELL_MODELS) > $(HALT_SCAN_BAD)/unlisted/trace.log
	grep -q '^scan: spare FAIL, spare spare_[^ ]* drives net halt_' $(HALT_SCAN_BAD)/unlisted/trace.log
	grep -q '^scan: chain . trace FAIL, holds spare spare_' $(HALT_SCAN_BAD)/unlisted/trace.log
	@echo "halt_scan_shift_bad: the spare in service taken off its chain failed its chain, and the spares" \
	    "left out of the report failed the spare rule, as they must"

# Clock insertion delay and skew of the patched layout, with the new registers among the sinks
.PHONY: halt_clock_check test_halt_clock_check

halt_clock_check: $(HALT_FINAL_DIR)/vxu.def $(HALT_FINAL_DIR)/vxu.spef $(HALT_SCAN_REPORT) scripts/clock_check.tcl
	CHECK_DEF=$(HALT_FINAL_DIR)/vxu.def CHECK_SPEF=$(HALT_FINAL_DIR)/vxu.spef LAYOUT_SDC=$(LAYOUT_SDC) \
	    CHECK_IN_SERVICE=$(HALT_SCAN_REPORT) CHECK_REPORT=$(HALT_FINAL_DIR)/clock_check.rpt \
	    openroad -no_init -threads 4 -exit scripts/clock_check.tcl

# The same check on the patched layout with a spare in service taken off the clock, and without the
# list of spares in service
test_halt_clock_check: $(HALT_FINAL_DIR)/vxu.def $(HALT_FINAL_DIR)/vxu.spef $(HALT_SCAN_REPORT) scripts/clock_check.tcl
	python3 tests/test_clock_check.py $(HALT_FINAL_DIR)/vxu.def $(HALT_FINAL_DIR)/vxu.spef $(LAYOUT_SDC) \
	    $(HALT_CHECKS_DIR)/clock_check --in-service $(HALT_SCAN_REPORT)

# The same proof on a copy whose bitmap prefetch term keeps the base's wiring, the fault that the first
# sign-off run of the patch found. It must not pass.
HALT_LAYOUT_EQUIV_BAD := $(HALT_DIR)/layout_equivalence_bad

.PHONY: test_halt_layout_equivalence

test_halt_layout_equivalence: EQUIV_THREADS := $(HALT_LAYOUT_EQUIV_THREADS)
test_halt_layout_equivalence: $(HALT_FINAL_DIR)/vxu.v $(HALT_DIR)/rtl.applied
	mkdir -p $(HALT_LAYOUT_EQUIV_BAD)
	perl -0pe 's/( _46942_ \([^;]*?\.B\()halt_prefetch_open\)/$${1}_13601_)/' $(HALT_FINAL_DIR)/vxu.v \
	    > $(HALT_LAYOUT_EQUIV_BAD)/vxu.v
	! cmp -s $(HALT_FINAL_DIR)/vxu.v $(HALT_LAYOUT_EQUIV_BAD)/vxu.v
	! $(call prove_equal,vxu,$(HALT_FILES),$(HALT_LAYOUT_EQUIV_BAD)/vxu.v,none,$(HALT_LAYOUT_EQUIV_BAD)/work,$(VXU_PARAMETERS)) \
	    > $(HALT_LAYOUT_EQUIV_BAD)/prove.log 2>&1
	tail -n 1 $(HALT_LAYOUT_EQUIV_BAD)/prove.log
	@echo "test_halt_layout_equivalence: the copy with the base's prefetch wiring was not proved, as it must not be"
