# Views, chain and flat timing of the patched block (level vxu_halt_chain)
# The rules of the base's views, chain and flat timing serve the patched block unchanged. A make of
# its own runs them with their folders, the stage's layout and the chain's RTL pointed at the patch.
HALT_CHAIN_DIR := build/vxu_halt_chain
HALT_VIEWS_DIR := $(HALT_DIR)/views
HALT_BLOCK_REPORT := build/signoff/vxu_halt/report.json
HALT_CHAIN_REPORT := build/signoff/vxu_halt_chain/report.json

HALT_CHAIN_MAKE = $(MAKE) --no-print-directory \
    VIEWS_DIR=$(HALT_VIEWS_DIR) VIEWS_DB=$(HALT_FINAL_DIR)/vxu.odb PARASITICS_DEF=$(HALT_FINAL_DIR)/vxu.def \
    STAGE_GDS=$(HALT_FINAL_DIR)/vxu.gds CHAIN_FILE_LIST=$(HALT_FILES) CHAIN_TOP_FILE=$(HALT_DIR)/rtl/vxu_chain.sv \
    CHAIN_DIR=$(HALT_CHAIN_DIR)/synth CHAIN_LAYOUT_DIR=$(HALT_CHAIN_DIR)/layout \
    CHAIN_FINAL_DIR=$(HALT_CHAIN_DIR)/final FLAT_DIR=$(HALT_CHAIN_DIR)/flat \
    BLOCK_REPORT=$(HALT_BLOCK_REPORT) CHAIN_REPORT=$(HALT_CHAIN_REPORT)

# Each target below runs one make of the base's rules, so two of them must not run side by side:
# both would rebuild the same views.
.PHONY: halt_views halt_synth_chain halt_chain halt_flat_timing test_halt_flat_timing halt_chain_port_budgets \
    test_halt_chain_port_budgets halt_ir_share halt_check_lef test_halt_check_lef halt_check_lef_pins \
    halt_check_chain test_halt_check_chain halt_check_sram_pads test_halt_check_sram_pads

halt_views:
	$(HALT_CHAIN_MAKE) views

halt_synth_chain: $(HALT_DIR)/rtl.applied
	$(HALT_CHAIN_MAKE) synth_chain

# The chain's floorplan, grid and bumps follow from the stage's outline and pins, so the bumps that
# sign-off reads for the base's chain must also be those of this one.
halt_chain: $(HALT_DIR)/rtl.applied
	$(HALT_CHAIN_MAKE) chain
	cmp $(HALT_CHAIN_DIR)/layout/reports/power_sources.toml signoff/vxu_chain_bumps.toml

# The chain around the stages is that of release 1.1: its netlists, DEF and parasitics must equal
# the base chain's byte for byte. Only its GDS differs, by the stages'.
HALT_CHAIN_FILES := synth/vxu_chain.v final/vxu_chain.v final/vxu_chain.def final/vxu_chain.spef

# $(call same_files,BASE_DIR,PATCHED_DIR)
same_files = for file in $(HALT_CHAIN_FILES); do \
        cmp $(1)/$$file $(2)/$$file || { echo "halt_check_chain: FAIL, $(2)/$$file differs"; exit 1; }; \
    done; echo "halt_check_chain: PASS, $(words $(HALT_CHAIN_FILES)) files equal the base chain's"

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

halt_flat_timing: $(HALT_DIR)/rtl.applied
	$(HALT_CHAIN_MAKE) flat_timing

test_halt_flat_timing: $(HALT_DIR)/rtl.applied
	$(HALT_CHAIN_MAKE) test_flat_timing

halt_chain_port_budgets: $(HALT_DIR)/rtl.applied
	$(HALT_CHAIN_MAKE) chain_port_budgets

test_halt_chain_port_budgets: $(HALT_DIR)/rtl.applied
	$(HALT_CHAIN_MAKE) test_chain_port_budgets

halt_ir_share:
	$(HALT_CHAIN_MAKE) ir_share

# Abstract of the patched block
# A metal-only change keeps the block's pins and outline, and the chain is laid out from the LEF
# alone, so the patched LEF must give the same outline and pins as the base's.
halt_check_lef:
	$(MAKE) --no-print-directory $(VIEWS_DIR)/vxu.lef
	$(HALT_CHAIN_MAKE) $(HALT_VIEWS_DIR)/vxu.lef
	python3 scripts/compare_lef.py $(VIEWS_DIR)/vxu.lef $(HALT_VIEWS_DIR)/vxu.lef

test_halt_check_lef:
	$(MAKE) --no-print-directory $(VIEWS_DIR)/vxu.lef
	python3 tests/test_compare_lef.py $(VIEWS_DIR)/vxu.lef $(HALT_CHECKS_DIR)/compare_lef

halt_check_lef_pins:
	$(HALT_CHAIN_MAKE) $(HALT_VIEWS_DIR)/vxu.lef
	python3 scripts/check_floorplan.py --lef $(HALT_VIEWS_DIR)/vxu.lef

# M4 pads of the SRAMs inside the patched stage, which the chain's DRC reads without the SRAMs
halt_check_sram_pads: $(HALT_FINAL_DIR)/vxu.gds
	$(PYTHON_EXE) scripts/check_sram_pads.py $(HALT_FINAL_DIR)/vxu.gds $(HALT_FINAL_DIR)/vxu.def --top vxu \
	    $(addprefix --lef ,$(SRAM_LEFS))

test_halt_check_sram_pads: $(HALT_FINAL_DIR)/vxu.gds
	$(PYTHON_EXE) tests/test_check_sram_pads.py $(HALT_FINAL_DIR)/vxu.gds $(HALT_FINAL_DIR)/vxu.def \
	    $(HALT_CHECKS_DIR)/sram_pads $(SRAM_LEFS)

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
.PHONY: halt_handoff_path test_compare_paths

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

test_compare_paths:
	python3 tests/test_compare_paths.py
