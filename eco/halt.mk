# Halt on overflow (release 1.2)
# The base RTL and testbench stay as they are. The change is applied to copies in build/vxu_halt, and
# the level vxu_halt is a full layout of the patched RTL with the base's constraints and outline, and
# the base's layout settings but for those in eco/halt_settings.tcl. The base's rules build it in a
# make of their own that points them at the patched copies and the level's folders, so that no input
# of vxu changes.
HALT_DIR := build/vxu_halt
HALT_CHAIN_DIR := build/vxu_halt_chain
HALT_RTL_PATCH := eco/halt_rtl.patch
HALT_TB_PATCH := eco/halt_tb.patch
HALT_FILES := $(HALT_DIR)/rtl/vxu.f
HALT_SYNTH_DIR := $(HALT_DIR)/synth
HALT_FINAL_DIR := $(HALT_DIR)/final
HALT_VIEWS_DIR := $(HALT_DIR)/views
HALT_CHECKS_DIR := $(HALT_DIR)/checks
HALT_SETTINGS := eco/halt_settings.tcl

HALT_MAKE = $(MAKE) --no-print-directory \
    VXU_FILES=$(HALT_FILES) SYNTH_DIR=$(HALT_SYNTH_DIR) EQUIV_DIR=$(HALT_DIR)/equivalence \
    LAYOUT_DIR=$(HALT_DIR)/layout FINAL_DIR=$(HALT_FINAL_DIR) LAYOUT_GRADE=$(HALT_SETTINGS) \
    ECO_SIGNOFF=build/signoff/vxu_halt_route_try \
    VIEWS_DIR=$(HALT_VIEWS_DIR) VIEWS_DB=$(HALT_FINAL_DIR)/vxu.odb PARASITICS_DEF=$(HALT_FINAL_DIR)/vxu.def \
    STAGE_GDS=$(HALT_FINAL_DIR)/vxu.gds CHAIN_FILE_LIST=$(HALT_FILES) CHAIN_TOP_FILE=$(HALT_DIR)/rtl/vxu_chain.sv \
    CHAIN_DIR=$(HALT_CHAIN_DIR)/synth CHAIN_LAYOUT_DIR=$(HALT_CHAIN_DIR)/layout \
    CHAIN_FINAL_DIR=$(HALT_CHAIN_DIR)/final FLAT_DIR=$(HALT_CHAIN_DIR)/flat \
    BLOCK_REPORT=build/signoff/vxu_halt/report.json CHAIN_REPORT=build/signoff/vxu_halt_chain/report.json \
    HANDOFF_DIR=build/handoff_halt HANDOFF_TIMING_DIR=build/handoff_timing_halt \
    HANDOFF_BAD=$(HALT_DIR)/handoff_timing_bad CHECKS_DIR=$(HALT_CHECKS_DIR) \
    SPARE_DOC=doc/spares_halt 'SPARE_TITLE=Neston-VXU spare cells, halt on overflow'

.PHONY: halt_rtl halt_size test_apply_patch test_cone_diff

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

# Any other target of the base, run for the patched block: make halt_synth, halt_route, halt_views,
# halt_clock_check, ...
halt_%: $(HALT_DIR)/rtl.applied $(HALT_DIR)/tb.applied
	$(HALT_MAKE) $*

# The patch step on bad patches
test_apply_patch:
	tests/test_apply_patch.sh

# Size of the change: added registers, registers whose function changed, and the cells of changed
# fan-in cones. With the mode bit held at its reset value (QN high), no register may change.
halt_size: $(SYNTH_DIR)/vxu.v $(HALT_DIR)/rtl.applied
	$(HALT_MAKE) synth
	python3 scripts/cone_diff.py $(SYNTH_DIR)/vxu.v $(HALT_SYNTH_DIR)/vxu.v --function --list > $(HALT_DIR)/size.txt
	python3 scripts/cone_diff.py $(SYNTH_DIR)/vxu.v $(HALT_SYNTH_DIR)/vxu.v --function \
	    --tie u_ring.u_cdc.halt_on_overflow.QN=1 > $(HALT_DIR)/size_mode_off.txt
	grep -v '^    ' $(HALT_DIR)/size.txt
	grep '^registers whose inputs differ in function' $(HALT_DIR)/size_mode_off.txt
	grep -q '^registers whose inputs differ in function .*: 0$$' $(HALT_DIR)/size_mode_off.txt

# The size script on small netlists and on bad ones, with the libraries of their cells
test_cone_diff:
	tests/test_cone_diff.sh $(foreach lib,$(SS_LIBS),$(if $(or $(findstring SEQ_LVT,$(lib)),$(findstring _RVT_,$(lib))),$(lib)))

# The chain's floorplan, grid and bumps follow from the stage's outline and pins, which are those of
# the base, so the bumps that sign-off reads for the base's chain must also be those of this one.
.PHONY: halt_chain
halt_chain: $(HALT_DIR)/rtl.applied $(HALT_DIR)/tb.applied
	$(HALT_MAKE) chain
	cmp $(HALT_CHAIN_DIR)/layout/reports/power_sources.toml signoff/vxu_chain_bumps.toml

# Abstract of the patched block
# The chain is laid out from the LEF alone, so the patched LEF must give the same outline and pins as
# the base's, and its pin map the same pins at the same offsets and layers.
.PHONY: halt_check_lef test_halt_check_lef
halt_check_lef: $(HALT_DIR)/rtl.applied
	$(MAKE) --no-print-directory $(VIEWS_DIR)/vxu.lef $(VIEWS_DIR)/vxu_pins.csv
	$(HALT_MAKE) $(HALT_VIEWS_DIR)/vxu.lef $(HALT_VIEWS_DIR)/vxu_pins.csv
	python3 scripts/compare_lef.py $(VIEWS_DIR)/vxu.lef $(HALT_VIEWS_DIR)/vxu.lef
	cmp $(VIEWS_DIR)/vxu_pins.csv $(HALT_VIEWS_DIR)/vxu_pins.csv

test_halt_check_lef:
	$(MAKE) --no-print-directory $(VIEWS_DIR)/vxu.lef
	python3 tests/test_compare_lef.py $(VIEWS_DIR)/vxu.lef $(HALT_CHECKS_DIR)/compare_lef

# DRC over every window
.PHONY: drc_cover drc_cover_blocks drc_cover_chains test_drc_cover test_changed_windows test_drc_window_cover \
    test_gds_diff_windows test_compare_paths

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

test_compare_paths:
	python3 tests/test_compare_paths.py
