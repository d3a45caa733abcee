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
    halt_check_sram_pads test_halt_check_sram_pads

halt_views:
	$(HALT_CHAIN_MAKE) views

halt_synth_chain: $(HALT_DIR)/rtl.applied
	$(HALT_CHAIN_MAKE) synth_chain

# The chain's floorplan, grid and bumps follow from the stage's outline and pins, so the bumps that
# sign-off reads for the base's chain must also be those of this one.
halt_chain: $(HALT_DIR)/rtl.applied
	$(HALT_CHAIN_MAKE) chain
	cmp $(HALT_CHAIN_DIR)/layout/reports/power_sources.toml signoff/vxu_chain_bumps.toml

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
