# Halt on overflow as a metal-only patch (releases 1.2 to 1.3)
# The scripted stage flow/halt_eco.tcl wired the change from the spare cells of release 1.1's routed
# database, whose nets it names. The block is now laid out afresh (eco/halt.mk), with other net names,
# so no make file includes these rules. They run at commit 16e90e0, where eco/halt.mk and
# eco/halt_chain.mk held them, as make halt_layout halt_gds and the targets below.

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

.PHONY: halt_changed_windows halt_drc_cover halt_gds_windows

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

# Views of the patched block, as the base's rules made them from the patched database
HALT_CHAIN_MAKE = $(MAKE) --no-print-directory \
    VIEWS_DIR=$(HALT_VIEWS_DIR) VIEWS_DB=$(HALT_FINAL_DIR)/vxu.odb PARASITICS_DEF=$(HALT_FINAL_DIR)/vxu.def \
    STAGE_GDS=$(HALT_FINAL_DIR)/vxu.gds BLOCK_REPORT=$(HALT_BLOCK_REPORT)
HALT_BLOCK_REPORT := build/signoff/vxu_halt/report.json

.PHONY: halt_views
halt_views:
	$(HALT_CHAIN_MAKE) views

# Hand-off set of the patched block
# The same files as the base's set, from the patched layout and its views. The pin map and the spare
# tables are those of release 1.1, since the patch keeps the pins and moves no cell; the LEF check
# and the spare table's check hold the patched views and layout to them.
HALT_HANDOFF_DIR := build/handoff_halt
HALT_HANDOFF_FILES = $(call handoff_files,$(HALT_FINAL_DIR),$(HALT_VIEWS_DIR))
.PHONY: halt_handoff

halt_handoff: halt_views halt_check_lef
	cmp $(VIEWS_DIR)/vxu_pins.csv $(HALT_VIEWS_DIR)/vxu_pins.csv
	python3 scripts/spare_table.py $(HALT_FINAL_DIR)/vxu.def $(SPARE_ISLANDS) --rst $(HALT_DIR)/spares.rst \
	    --csv $(HALT_DIR)/spares.csv
	diff <(tail -n +2 doc/spares.rst) <(tail -n +2 $(HALT_DIR)/spares.rst)
	diff <(tail -n +2 doc/spares.csv) <(tail -n +2 $(HALT_DIR)/spares.csv)
	$(call write_handoff,$(HALT_HANDOFF_DIR),$(HALT_HANDOFF_FILES),$(HALT_FINAL_DIR)/vxu.odb)

# The patched block's hand-off set timed alone, as make handoff_timing times the base's
HALT_HANDOFF_TIMING_DIR := build/handoff_timing_halt
.PHONY: halt_handoff_timing

halt_handoff_timing: halt_handoff
	rm -rf $(HALT_HANDOFF_TIMING_DIR)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
	    $(call handoff_session,$(HALT_HANDOFF_DIR),$(mode),$(corner),$(HALT_HANDOFF_TIMING_DIR)/$(mode)_$(corner).tsv) &&)) true
	python3 scripts/handoff_timing.py $(HALT_HANDOFF_TIMING_DIR) --report $(HALT_HANDOFF_TIMING_DIR)/summary.rpt \
	    $(if $(HALT_HANDOFF_SIGNOFF),--signoff $(HALT_HANDOFF_SIGNOFF))

# The worst func setup path at SS through the spare NAND2 of island 49, in OpenROAD's timer and in
# the layout tool's, stage by stage. The layout tool's timer reads 6.86 ps less setup on it than
# sign-off by default, and is held within 1 ps of sign-off with a gate's inputs timed one by one.
HALT_HANDOFF_PATH_DIR := build/handoff_path_halt
HALT_HANDOFF_PATH_PIN := spare_49_nand0/Y
.PHONY: halt_handoff_path

# $(call path_session,TIMER,SETTINGS,NAME)
path_session = mkdir -p $(HALT_HANDOFF_PATH_DIR)/$(3) && \
    HANDOFF_DIR=$(HALT_HANDOFF_DIR) HANDOFF_MODE=func HANDOFF_CORNER=SS \
    HANDOFF_TABLE=$(HALT_HANDOFF_PATH_DIR)/$(3)/func_SS.tsv HANDOFF_TIMER_SETTINGS=$(2) \
    HANDOFF_PATH_THROUGH=$(HALT_HANDOFF_PATH_PIN) HANDOFF_PATH_REPORT=$(HALT_HANDOFF_PATH_DIR)/$(3).rpt \
    $(1) -no_init -threads $(HANDOFF_TIMING_THREADS) -exit scripts/handoff_timing.tcl > $(HALT_HANDOFF_PATH_DIR)/$(3).log 2>&1 \
    || { tail -n 20 $(HALT_HANDOFF_PATH_DIR)/$(3).log; exit 1; }

halt_handoff_path: halt_handoff
	rm -rf $(HALT_HANDOFF_PATH_DIR)
	$(call path_session,openroad,,openroad)
	$(call path_session,$(PNR),,layout)
	$(call path_session,$(PNR),$(PNR_TIMER_ONE_BY_ONE),layout_one_by_one)
	python3 scripts/compare_paths.py $(HALT_HANDOFF_PATH_DIR)/openroad.rpt $(HALT_HANDOFF_PATH_DIR)/layout.rpt \
	    --names openroad layout --report $(HALT_HANDOFF_PATH_DIR)/layout.tsv
	python3 scripts/compare_paths.py $(HALT_HANDOFF_PATH_DIR)/openroad.rpt $(HALT_HANDOFF_PATH_DIR)/layout_one_by_one.rpt \
	    --names openroad layout_one_by_one --report $(HALT_HANDOFF_PATH_DIR)/layout_one_by_one.tsv --limit 1
	python3 scripts/handoff_timing.py $(HALT_HANDOFF_PATH_DIR)/layout_one_by_one --modes func --corners SS \
	    --report $(HALT_HANDOFF_PATH_DIR)/layout_one_by_one/summary.rpt --signoff $(HALT_BLOCK_REPORT)

# The chain around the patched stages of release 1.1's layout: its netlists, DEF and parasitics
# equalled the base chain's byte for byte, and only its GDS differed, by the stages'.
HALT_CHAIN_FILES := synth/vxu_chain.v final/vxu_chain.v final/vxu_chain.def final/vxu_chain.spef

# $(call same_files,BASE_DIR,PATCHED_DIR)
same_files = for file in $(HALT_CHAIN_FILES); do \
        cmp $(1)/$$file $(2)/$$file || { echo "halt_check_chain: FAIL, $(2)/$$file differs"; exit 1; }; \
    done; echo "halt_check_chain: PASS, $(words $(HALT_CHAIN_FILES)) files equal the base chain's"

.PHONY: halt_check_chain test_halt_check_chain
halt_check_chain: halt_chain
	$(MAKE) --no-print-directory chain
	$(call same_files,build/vxu_chain,$(HALT_CHAIN_DIR))

# The same comparison with one placement of the patched chain's DEF moved by a site
HALT_CHAIN_BAD := $(HALT_CHECKS_DIR)/chain_bad

test_halt_check_chain: halt_chain
	rm -rf $(HALT_CHAIN_BAD)
	mkdir -p $(HALT_CHAIN_BAD)/synth $(HALT_CHAIN_BAD)/final
	cp $(HALT_CHAIN_DIR)/synth/vxu_chain.v $(HALT_CHAIN_BAD)/synth/
	cp $(HALT_CHAIN_DIR)/final/vxu_chain.v $(HALT_CHAIN_DIR)/final/vxu_chain.spef $(HALT_CHAIN_BAD)/final/
	perl -pe 'if (!$$done && s/(\+ PLACED \( )(\d+)/$$1 . ($$2 + 54)/e) { $$done = 1 }' \
	    $(HALT_CHAIN_DIR)/final/vxu_chain.def > $(HALT_CHAIN_BAD)/final/vxu_chain.def
	! cmp -s $(HALT_CHAIN_DIR)/final/vxu_chain.def $(HALT_CHAIN_BAD)/final/vxu_chain.def
	! ( $(call same_files,$(HALT_CHAIN_DIR),$(HALT_CHAIN_BAD)) )
	@echo "test_halt_check_chain: a chain with one cell moved fails, as it must"

