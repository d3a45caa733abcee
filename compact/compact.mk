# The compact outline (levels vxu_compact and vxu_compact_chain)
# The derivative is a full layout of the halt-on-overflow RTL at the base's clock and constraints, in
# an outline of 207.36 um by 142.56 um. The base's rules build it, in a make of their own that points
# them at the derivative's folders, RTL copy and layout settings, so that no input of vxu, vxu_halt
# or vxu_1g2 changes.
COMPACT_DIR := build/vxu_compact
COMPACT_CHAIN_DIR := build/vxu_compact_chain
COMPACT_FILES := $(COMPACT_DIR)/rtl/vxu.f
COMPACT_RTL_PATCH := compact/vxu_compact_rtl.patch
COMPACT_SETTINGS := compact/settings.tcl
COMPACT_BUMPS := signoff/vxu_compact_chain_bumps.toml

COMPACT_MAKE = $(MAKE) --no-print-directory \
    VXU_FILES=$(COMPACT_FILES) SYNTH_DIR=$(COMPACT_DIR)/synth EQUIV_DIR=$(COMPACT_DIR)/equivalence \
    LAYOUT_DIR=$(COMPACT_DIR)/layout FINAL_DIR=$(COMPACT_DIR)/final LAYOUT_GRADE=$(COMPACT_SETTINGS) OUTLINE=compact \
    ECO_SIGNOFF=build/signoff/vxu_compact_route_try \
    VIEWS_DIR=$(COMPACT_DIR)/views VIEWS_DB=$(COMPACT_DIR)/final/vxu.odb PARASITICS_DEF=$(COMPACT_DIR)/final/vxu.def \
    STAGE_GDS=$(COMPACT_DIR)/final/vxu.gds CHAIN_FILE_LIST=$(COMPACT_FILES) CHAIN_TOP_FILE=$(COMPACT_DIR)/rtl/vxu_chain.sv \
    CHAIN_DIR=$(COMPACT_CHAIN_DIR)/synth CHAIN_LAYOUT_DIR=$(COMPACT_CHAIN_DIR)/layout \
    CHAIN_FINAL_DIR=$(COMPACT_CHAIN_DIR)/final FLAT_DIR=$(COMPACT_CHAIN_DIR)/flat \
    BLOCK_REPORT=build/signoff/vxu_compact/report.json CHAIN_REPORT=build/signoff/vxu_compact_chain/report.json \
    HANDOFF_DIR=$(COMPACT_DIR)/handoff HANDOFF_TIMING_DIR=$(COMPACT_DIR)/handoff_timing \
    HANDOFF_BAD=$(COMPACT_DIR)/handoff_timing_bad CHECKS_DIR=$(COMPACT_DIR)/checks \
    CHAIN_BUMPS=$(COMPACT_BUMPS) SPARE_DOC=doc/spares_compact 'SPARE_TITLE=Neston-VXU spare cells, compact outline' \
    PIN_MAP=doc/pin_map_compact.rst PIN_MAP_SOURCE=$(COMPACT_DIR)/views/vxu_pins.csv \
    'PIN_MAP_TITLE=Neston-VXU pin map, compact outline'

.PHONY: compact_rtl

compact_rtl: $(COMPACT_DIR)/rtl.applied $(HALT_DIR)/tb.applied

# RTL copy
# The halt patch, then the derivative's own patch where there is one, applied to one copy of rtl/.
$(COMPACT_DIR)/rtl.sha256: FORCE
	@$(STAMP) $@ $(sort $(wildcard rtl/*)) $(HALT_RTL_PATCH) $(wildcard $(COMPACT_RTL_PATCH)) scripts/apply_patch.sh

$(COMPACT_DIR)/rtl.applied: $(COMPACT_DIR)/rtl.sha256
	mkdir -p $(COMPACT_DIR)
	cat $(HALT_RTL_PATCH) $(wildcard $(COMPACT_RTL_PATCH)) > $(COMPACT_DIR)/rtl.patch
	scripts/apply_patch.sh rtl $(COMPACT_DIR)/rtl.patch $(COMPACT_DIR)
	touch $@

# Any other target of the base, run for the derivative: make compact_place, compact_route, ...
compact_%: $(COMPACT_DIR)/rtl.applied $(HALT_DIR)/tb.applied
	$(COMPACT_MAKE) $*

# The chain's floorplan, grid and bumps follow from the stage's outline, which is narrower than the
# base's, so the chain has bumps of its own, which sign-off reads from the committed table.
.PHONY: compact_chain
compact_chain: $(COMPACT_DIR)/rtl.applied $(HALT_DIR)/tb.applied
	$(COMPACT_MAKE) chain
	cmp $(COMPACT_CHAIN_DIR)/layout/reports/power_sources.toml $(COMPACT_BUMPS)

# One file of the derivative's build, such as a stage's database: make compact_file FILE=...
.PHONY: compact_file
compact_file: $(COMPACT_DIR)/rtl.applied $(HALT_DIR)/tb.applied
	$(COMPACT_MAKE) $(FILE)

# Abstract of the derivative
# A compact instance abuts a base instance pin for pin: every pin on the base's edge and layer, west
# and east pins at the base's offsets from the south edge, and the clock, reset and scan pins at the
# base's offsets from the centre of the south edge. The comparison is seen to fail on damaged copies.
.PHONY: compact_check_lef test_compact_check_lef
compact_check_lef: $(COMPACT_DIR)/rtl.applied
	$(MAKE) --no-print-directory $(VIEWS_DIR)/vxu.lef
	$(COMPACT_MAKE) $(COMPACT_DIR)/views/vxu.lef
	python3 scripts/compare_lef.py $(VIEWS_DIR)/vxu.lef $(COMPACT_DIR)/views/vxu.lef --other-width

test_compact_check_lef: $(COMPACT_DIR)/rtl.applied
	$(MAKE) --no-print-directory $(VIEWS_DIR)/vxu.lef
	$(COMPACT_MAKE) $(COMPACT_DIR)/views/vxu.lef
	python3 tests/test_compare_lef.py $(VIEWS_DIR)/vxu.lef $(COMPACT_DIR)/checks/compare_lef \
	    --other-width $(COMPACT_DIR)/views/vxu.lef

# Pictures of the derivative's run record, 330 pixels tall as the base's, from make compact_pictures
# and make compact_congestion_pictures (and make congestion_pictures for the base's map)
.PHONY: compact_record_pictures
compact_record_pictures:
	$(MAKE) --no-print-directory congestion_pictures
	$(MAKE) --no-print-directory compact_pictures compact_congestion_pictures
	convert $(COMPACT_DIR)/final/routed.png -resize x330 -colors 256 runs/vxu_compact_routed.png
	convert $(COMPACT_DIR)/layout/congestion_12_global_route.png -resize x330 -colors 64 runs/vxu_compact_congestion.png
	convert $(LAYOUT_DIR)/congestion_12_global_route.png -resize x330 -colors 64 runs/vxu_congestion.png

# DRC over every window of the derivative
# Full seeded draws of drc, each in build/signoff/cover_LEVEL_sSEED, as for the grade; make signoff
# does not run them. The block's 315 windows lie on a grid of 21 by 15 over its outline, and the
# chain's on 45 by 16 over 449.28 x 151.2 um, with the abutted edge at 224.64 um.
# Draws of earlier build folders count through the tables that were written from them and committed,
# on the same GDS: make compact_drc_cover COMPACT_BLOCK_EARLIER=runs/drc_cover/compact_block.csv ...
COMPACT_SEAM_UM := 224.64
COMPACT_BLOCK_EARLIER ?=
COMPACT_CHAIN_EARLIER ?=
.PHONY: compact_drc_cover compact_drc_cover_block compact_drc_cover_chain
compact_drc_cover: compact_drc_cover_block compact_drc_cover_chain

compact_drc_cover_block: $(COMPACT_DIR)/final/vxu.gds
	mkdir -p $(COVER_DIR)
	$(PYTHON_EXE) scripts/drc_cover.py --level vxu_compact --draws $(call cover_draws,vxu_compact) \
	    --gds $(COMPACT_DIR)/final/vxu.gds --die 207.36 142.56 --grid 21 15 --commit $(COVER_COMMIT) \
	    --sram-lef $(SRAM_LEFS) --seeds-read runs/drc_cover/seeds_vxu_compact.txt --threads 4 \
	    $(if $(COMPACT_BLOCK_EARLIER),--earlier $(COMPACT_BLOCK_EARLIER)) \
	    --table $(COVER_DIR)/compact_block.csv --report $(COVER_DIR)/compact_block.txt

compact_drc_cover_chain: $(COMPACT_CHAIN_DIR)/final/vxu_chain.gds
	mkdir -p $(COVER_DIR)
	$(PYTHON_EXE) scripts/drc_cover.py --level vxu_compact_chain --draws $(call cover_draws,vxu_compact_chain) \
	    --gds $(COMPACT_CHAIN_DIR)/final/vxu_chain.gds --die 449.28 151.2 --grid 45 16 --seam $(COMPACT_SEAM_UM) \
	    --allowed-rule M4.W.3 --commit $(COVER_COMMIT) --sram-lef $(SRAM_LEFS) \
	    --seeds-read runs/drc_cover/seeds_vxu_compact_chain.txt --threads 4 \
	    $(if $(COMPACT_CHAIN_EARLIER),--earlier $(COMPACT_CHAIN_EARLIER)) \
	    --table $(COVER_DIR)/compact_chain.csv --report $(COVER_DIR)/compact_chain.txt
