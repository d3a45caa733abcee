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
