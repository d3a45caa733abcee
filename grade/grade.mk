# The 1.2 GHz speed grade (levels vxu_1g2 and vxu_1g2_chain)
# The grade is a full layout of the halt-on-overflow RTL at 833.3 ps. The base's rules build it, in a
# make of their own that points them at the grade's folders, constraints, RTL copy and layout
# settings, so that no input of vxu or vxu_halt changes.
GRADE_DIR := build/vxu_1g2
GRADE_CHAIN_DIR := build/vxu_1g2_chain
GRADE_FILES := $(GRADE_DIR)/rtl/vxu.f
GRADE_RTL_PATCH := grade/vxu_1g2_rtl.patch
GRADE_SETTINGS := grade/settings.tcl

GRADE_MAKE = $(MAKE) --no-print-directory \
    SDC_PREFIX=constraints/vxu_1g2_ CHAIN_SDC_PREFIX=constraints/vxu_1g2_chain_ \
    VXU_FILES=$(GRADE_FILES) SYNTH_DIR=$(GRADE_DIR)/synth EQUIV_DIR=$(GRADE_DIR)/equivalence \
    LAYOUT_DIR=$(GRADE_DIR)/layout FINAL_DIR=$(GRADE_DIR)/final LAYOUT_GRADE=$(GRADE_SETTINGS) \
    ECO_SIGNOFF=build/signoff/vxu_1g2_route_try \
    VIEWS_DIR=$(GRADE_DIR)/views VIEWS_DB=$(GRADE_DIR)/final/vxu.odb PARASITICS_DEF=$(GRADE_DIR)/final/vxu.def \
    STAGE_GDS=$(GRADE_DIR)/final/vxu.gds CHAIN_FILE_LIST=$(GRADE_FILES) CHAIN_TOP_FILE=$(GRADE_DIR)/rtl/vxu_chain.sv \
    CHAIN_DIR=$(GRADE_CHAIN_DIR)/synth CHAIN_LAYOUT_DIR=$(GRADE_CHAIN_DIR)/layout \
    CHAIN_FINAL_DIR=$(GRADE_CHAIN_DIR)/final FLAT_DIR=$(GRADE_CHAIN_DIR)/flat \
    BLOCK_REPORT=build/signoff/vxu_1g2/report.json CHAIN_REPORT=build/signoff/vxu_1g2_chain/report.json \
    HANDOFF_DIR=$(GRADE_DIR)/handoff HANDOFF_TIMING_DIR=$(GRADE_DIR)/handoff_timing \
    HANDOFF_BAD=$(GRADE_DIR)/handoff_timing_bad CHECKS_DIR=$(GRADE_DIR)/checks STREAM_BUDGET_PS=413.3 \
    SPARE_DOC=doc/spares_1g2 'SPARE_TITLE=Neston-VXU spare cells, 1.2 GHz grade'

.PHONY: grade_rtl

grade_rtl: $(GRADE_DIR)/rtl.applied $(HALT_DIR)/tb.applied

# RTL copy
# The halt patch, then the grade's own patch where there is one, applied to one copy of rtl/.
$(GRADE_DIR)/rtl.sha256: FORCE
	@$(STAMP) $@ $(sort $(wildcard rtl/*)) $(HALT_RTL_PATCH) $(wildcard $(GRADE_RTL_PATCH)) scripts/apply_patch.sh

$(GRADE_DIR)/rtl.applied: $(GRADE_DIR)/rtl.sha256
	mkdir -p $(GRADE_DIR)
	cat $(HALT_RTL_PATCH) $(wildcard $(GRADE_RTL_PATCH)) > $(GRADE_DIR)/rtl.patch
	scripts/apply_patch.sh rtl $(GRADE_DIR)/rtl.patch $(GRADE_DIR)
	touch $@

# Any other target of the base, run for the grade: make grade_route, grade_views, grade_chain, ...
grade_%: $(GRADE_DIR)/rtl.applied $(HALT_DIR)/tb.applied
	$(GRADE_MAKE) $*

# The chain's floorplan, grid and bumps follow from the stage's outline and pins, which are those of
# the base, so the bumps that sign-off reads for the base's chain must also be those of this one.
.PHONY: grade_chain
grade_chain: $(GRADE_DIR)/rtl.applied $(HALT_DIR)/tb.applied
	$(GRADE_MAKE) chain
	cmp $(GRADE_CHAIN_DIR)/layout/reports/power_sources.toml signoff/vxu_chain_bumps.toml

# Abstract of the grade
# The grade drops into the chip row of the base, so its LEF must give the base's outline and pins,
# and its pin map the same pins at the same offsets and layers.
.PHONY: grade_check_lef
grade_check_lef: $(GRADE_DIR)/rtl.applied
	$(MAKE) --no-print-directory $(VIEWS_DIR)/vxu.lef $(VIEWS_DIR)/vxu_pins.csv
	$(GRADE_MAKE) $(GRADE_DIR)/views/vxu.lef $(GRADE_DIR)/views/vxu_pins.csv
	python3 scripts/compare_lef.py $(VIEWS_DIR)/vxu.lef $(GRADE_DIR)/views/vxu.lef
	cmp $(VIEWS_DIR)/vxu_pins.csv $(GRADE_DIR)/views/vxu_pins.csv

# Synthesis trial with SLVT as the first threshold voltage, which also gives the flops and the clock
# buffers, beside make grade_synth with the base's order (LVT first, SLVT allowed)
.PHONY: grade_synth_slvt_first
grade_synth_slvt_first: $(GRADE_DIR)/rtl.applied
	export VT="SLVT LVT RVT"; $(call synthesize,vxu,$(GRADE_FILES),constraints/vxu_1g2_func.sdc,$(GRADE_DIR)/synth_slvt_first,)
	cat $(GRADE_DIR)/synth_slvt_first/summary.txt

# DRC over every window of the grade
# Full seeded draws of drc, each in build/signoff/cover_LEVEL_sSEED, as for the base (see eco/halt.mk);
# make signoff does not run them. The grade's layout is its own, so each window counts only where a
# draw of the grade checked it.
.PHONY: grade_drc_cover grade_drc_cover_block grade_drc_cover_chain
grade_drc_cover: grade_drc_cover_block grade_drc_cover_chain

grade_drc_cover_block: $(GRADE_DIR)/final/vxu.gds
	mkdir -p $(COVER_DIR)
	$(PYTHON_EXE) scripts/drc_cover.py --level vxu_1g2 --draws $(call cover_draws,vxu_1g2) \
	    --gds $(GRADE_DIR)/final/vxu.gds --commit $(COVER_COMMIT) --sram-lef $(SRAM_LEFS) \
	    --seeds-read runs/drc_cover/seeds_vxu_1g2.txt --threads 4 \
	    --table $(COVER_DIR)/grade_block.csv --report $(COVER_DIR)/grade_block.txt

grade_drc_cover_chain: $(GRADE_CHAIN_DIR)/final/vxu_chain.gds
	mkdir -p $(COVER_DIR)
	$(PYTHON_EXE) scripts/drc_cover.py --level vxu_1g2_chain --draws $(call cover_draws,vxu_1g2_chain) \
	    --gds $(GRADE_CHAIN_DIR)/final/vxu_chain.gds --die 518.4 151.2 --grid 52 16 --seam $(CHAIN_SEAM_UM) \
	    --allowed-rule M4.W.3 --commit $(COVER_COMMIT) --sram-lef $(SRAM_LEFS) \
	    --seeds-read runs/drc_cover/seeds_vxu_1g2_chain.txt --threads 4 \
	    --table $(COVER_DIR)/grade_chain.csv --report $(COVER_DIR)/grade_chain.txt
