# Layout from the floorplan to the routed database and its GDS

LAYOUT_DIR := build/vxu/layout
LAYOUT_THREADS := 8
LAYOUT_NETLIST ?= $(SYNTH_DIR)/vxu.v
LAYOUT_SDC ?= $(SDC_PREFIX)func.sdc
# A derivative's settings file (a speed grade or an outline), which flow/settings.tcl sources last;
# none for this block
LAYOUT_GRADE ?=
export LAYOUT_GRADE
LAYOUT_COMMON := flow/settings.tcl flow/open_stage.tcl flow/constraints.tcl flow/spare_rule.tcl $(LAYOUT_SDC) \
    $(SS_LIBS) $(SRAM_LIBS) $(PLATFORM_DIR)/setRC.tcl $(PNR_OPTIONS) $(LAYOUT_GRADE)
FINAL_DIR := build/vxu/final

.PHONY: floorplan global_place place check_floorplan test_check_floorplan route gds check_sram_pads \
    test_check_sram_pads clock_check pictures
.PRECIOUS: $(LAYOUT_DIR)/%.sha256 $(LAYOUT_DIR)/%.odb

floorplan: $(LAYOUT_DIR)/6_scan_swap.odb
global_place: $(LAYOUT_DIR)/8_scan_stitch.odb
place: $(LAYOUT_DIR)/reports/congestion.rpt $(LAYOUT_DIR)/placed.png check_floorplan

# $(call layout_stage,SCRIPT)
layout_stage = mkdir -p $(LAYOUT_DIR)/logs && \
    LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) \
    LAYOUT_TOOL_OPTIONS=$(PNR_OPTIONS) FINAL_DIR=$(FINAL_DIR) ECO_SIGNOFF=$(ECO_SIGNOFF) \
    $(PNR) -no_init -threads $(LAYOUT_THREADS) -exit flow/$(1).tcl > $(LAYOUT_DIR)/logs/$(1).log 2>&1 \
    || { tail -n 20 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }

# $(call layout_stamp,STAMP,SCRIPT,INPUTS)
layout_stamp = $(STAMP) $(1) flow/$(2).tcl $(LAYOUT_COMMON) $(3) --text "$(PNR) $(PNR_VERSION)"

# Floorplan stage
$(LAYOUT_DIR)/1_floorplan.sha256: $(LAYOUT_NETLIST) FORCE
	@$(call layout_stamp,$@,floorplan,$(LAYOUT_NETLIST) $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS))

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.sha256
	$(call layout_stage,floorplan)

# Later stages
# Each stage reads the database of the one before, whose content is part of its stamp, so a run
# starts again at the first stage whose inputs changed.
# $(call layout_step,NUMBER,NAME,PREVIOUS)
define layout_step
$(LAYOUT_DIR)/$(1)_$(2).sha256: $(LAYOUT_DIR)/$(3).odb FORCE
	@$$(call layout_stamp,$$@,$(2),$(LAYOUT_DIR)/$(3).odb)

$(LAYOUT_DIR)/$(1)_$(2).odb: $(LAYOUT_DIR)/$(1)_$(2).sha256
	$$(call layout_stage,$(2))
endef

$(eval $(call layout_step,2,macros,1_floorplan))
$(eval $(call layout_step,3,pins,2_macros))
$(eval $(call layout_step,4,taps,3_pins))
$(eval $(call layout_step,5,power_grid,4_taps))
$(eval $(call layout_step,6,scan_swap,5_power_grid))
$(eval $(call layout_step,7,global_place,6_scan_swap))
$(eval $(call layout_step,7a,spares,7_global_place))
$(eval $(call layout_step,8,scan_stitch,7a_spares))
$(eval $(call layout_step,9,detail_place,8_scan_stitch))

$(eval $(call layout_step,10,clock_tree,9_detail_place))
$(eval $(call layout_step,11,tree_repair,10_clock_tree))
$(eval $(call layout_step,12,global_route,11_tree_repair))
$(eval $(call layout_step,13,detail_route,12_global_route))

$(LAYOUT_DIR)/vxu_stitched.v: $(LAYOUT_DIR)/8_scan_stitch.odb
$(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/vxu_placed.v: $(LAYOUT_DIR)/9_detail_place.odb

# Reports of the placed design
$(LAYOUT_DIR)/report_placed.sha256: $(LAYOUT_DIR)/9_detail_place.odb FORCE
	@$(call layout_stamp,$@,report_placed,$(LAYOUT_DIR)/9_detail_place.odb)

$(LAYOUT_DIR)/reports/congestion.rpt: $(LAYOUT_DIR)/report_placed.sha256
	$(call layout_stage,report_placed)

# Placed picture
$(LAYOUT_DIR)/placed.png: $(LAYOUT_DIR)/placed.def flow/picture.tcl
	PICTURE_DEF=$(LAYOUT_DIR)/placed.def PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1 \
	    || { tail -n 20 $(LAYOUT_DIR)/logs/picture.log; exit 1; }

# Congestion pictures
# The usage of each gcell and layer after the global route of the placed design (as for its
# congestion report) or of the global route stage, drawn over the die with the macro outlines.
.PHONY: congestion_pictures
.PRECIOUS: $(LAYOUT_DIR)/congestion_%.tsv
congestion_pictures: $(LAYOUT_DIR)/congestion_9_detail_place.png $(LAYOUT_DIR)/congestion_12_global_route.png

$(LAYOUT_DIR)/congestion_%.tsv: $(LAYOUT_DIR)/%.odb flow/congestion_map.tcl $(LAYOUT_COMMON)
	export MAP_STAGE=$* MAP_FILE=$@; $(call layout_stage,congestion_map)

$(LAYOUT_DIR)/congestion_%.png: $(LAYOUT_DIR)/congestion_%.tsv scripts/congestion_picture.py
	python3 scripts/congestion_picture.py $< $@

# Cell density of the placed design in each pin channel, its mouth and the south band
.PHONY: density_report
density_report: $(LAYOUT_DIR)/placed.def
	python3 scripts/density_report.py $< | tee $(LAYOUT_DIR)/reports/density.rpt

# Floorplan and scan targets of the placed design
check_floorplan: $(LAYOUT_DIR)/placed.def
	python3 scripts/check_floorplan.py $(LAYOUT_DIR)/placed.def

# The outline that the settings name; the test holds a derivative's layout also to the base's targets.
OUTLINE := base
test_check_floorplan: $(LAYOUT_DIR)/placed.def
	python3 tests/test_check_floorplan.py $(LAYOUT_DIR)/placed.def --outline $(OUTLINE)

# ECO stage
# It reads sign-off's parasitics when sign-off's last run in ECO_SIGNOFF timed this routed layout,
# so that run's report is one of its inputs.
ECO_SIGNOFF ?= build/signoff/route_try

route: $(FINAL_DIR)/vxu.def

$(LAYOUT_DIR)/routed.def: $(LAYOUT_DIR)/13_detail_route.odb

$(LAYOUT_DIR)/eco.sha256: $(LAYOUT_DIR)/13_detail_route.odb FORCE
	@$(call layout_stamp,$@,eco,$(LAYOUT_DIR)/13_detail_route.odb $(LAYOUT_DIR)/routed.def \
	    $(wildcard $(ECO_SIGNOFF)/report.json))

$(FINAL_DIR)/vxu.def $(FINAL_DIR)/vxu.odb $(FINAL_DIR)/vxu.spef &: $(LAYOUT_DIR)/eco.sha256
	$(call layout_stage,eco)

# GDS
# The SRAMs have no layout and stay black boxes.
PYTHON_EXE ?= python3
CELL_GDS := $(foreach vt,$(VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

gds: $(FINAL_DIR)/vxu.gds

$(FINAL_DIR)/gds.sha256: $(FINAL_DIR)/vxu.def FORCE
	@$(STAMP) $@ $(FINAL_DIR)/vxu.def scripts/merge_gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(CELL_GDS)

$(FINAL_DIR)/vxu.gds: $(FINAL_DIR)/gds.sha256
	$(PYTHON_EXE) scripts/merge_gds.py $(FINAL_DIR)/vxu.def $@ --top vxu \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS),--lef $(lef)) \
	    $(foreach gds,$(CELL_GDS),--gds $(gds)) > $(LAYOUT_DIR)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(LAYOUT_DIR)/logs/gds.log; exit 1; }
	tail -n 1 $(LAYOUT_DIR)/logs/gds.log

# Clock tree of the routed layout
# SRAM pads
# The SRAMs stay black boxes, so the grid's via pads on their M4 supply bars stand alone in the GDS.
# Each must lie on a pin of its SRAM, where it merges with the SRAM's own metal.
check_sram_pads: $(FINAL_DIR)/vxu.gds
	$(PYTHON_EXE) scripts/check_sram_pads.py $(FINAL_DIR)/vxu.gds $(FINAL_DIR)/vxu.def --top vxu \
	    $(addprefix --lef ,$(SRAM_LEFS))

test_check_sram_pads: $(FINAL_DIR)/vxu.gds
	$(PYTHON_EXE) tests/test_check_sram_pads.py $(FINAL_DIR)/vxu.gds $(FINAL_DIR)/vxu.def $(CHECKS_DIR)/sram_pads \
	    $(SRAM_LEFS)

clock_check: $(FINAL_DIR)/vxu.def $(FINAL_DIR)/vxu.spef scripts/clock_check.tcl flow/spare_rule.tcl
	CHECK_DEF=$(FINAL_DIR)/vxu.def CHECK_SPEF=$(FINAL_DIR)/vxu.spef LAYOUT_SDC=$(LAYOUT_SDC) \
	    CHECK_REPORT=$(FINAL_DIR)/clock_check.rpt openroad -no_init -exit scripts/clock_check.tcl

# The same check on copies of the routed DEF with an ordinary flop tied like a spare, an ordinary flop
# off the clock, a spare flop driving a net from its output and a spare flop on the clock
.PHONY: test_clock_check

test_clock_check: $(FINAL_DIR)/vxu.def $(FINAL_DIR)/vxu.spef scripts/clock_check.tcl
	python3 tests/test_clock_check.py $(FINAL_DIR)/vxu.def $(FINAL_DIR)/vxu.spef $(LAYOUT_SDC) $(CHECKS_DIR)/clock_check

# Spare cells
# The tables of the islands and their instances are regenerated into doc/, where they are committed,
# and their check fails when the committed copies differ from the final layout.
SPARE_ISLANDS := $(LAYOUT_DIR)/reports/spare_islands.tsv
SPARE_DOC := doc/spares
SPARE_TITLE := Neston-VXU spare cells
SPARE_TABLE = python3 scripts/spare_table.py $(FINAL_DIR)/vxu.def $(SPARE_ISLANDS) --title '$(SPARE_TITLE)'
.PHONY: spare_table check_spare_table test_spare_table

$(SPARE_ISLANDS): $(LAYOUT_DIR)/7a_spares.odb

spare_table: $(FINAL_DIR)/vxu.def $(SPARE_ISLANDS)
	$(SPARE_TABLE) --rst $(SPARE_DOC).rst --csv $(SPARE_DOC).csv

check_spare_table: $(FINAL_DIR)/vxu.def $(SPARE_ISLANDS)
	$(SPARE_TABLE) --rst $(SPARE_DOC).rst --csv $(SPARE_DOC).csv --check

# The check must fail on a committed table with one place changed, and the generator on a layout
# that has lost one spare.
SPARE_BAD = $(CHECKS_DIR)/spare_table
test_spare_table: $(FINAL_DIR)/vxu.def $(SPARE_ISLANDS)
	rm -rf $(SPARE_BAD) && mkdir -p $(SPARE_BAD)
	cp $(SPARE_DOC).rst $(SPARE_BAD)/spares.rst
	cp $(SPARE_DOC).csv $(SPARE_BAD)/spares.csv
	sed -i '3s/^\(spare_00_,spare_00_flop0,[^,]*,\)[0-9.]*/\1999.999/' $(SPARE_BAD)/spares.csv
	grep -q '^spare_00_,spare_00_flop0,[^,]*,999.999,' $(SPARE_BAD)/spares.csv
	if $(SPARE_TABLE) --rst $(SPARE_BAD)/spares.rst --csv $(SPARE_BAD)/spares.csv --check; then \
	    echo "test_spare_table: a table with a moved spare passed"; exit 1; fi
	grep -v '^ *- spare_00_nand1 ' $(FINAL_DIR)/vxu.def > $(SPARE_BAD)/lost.def
	if python3 scripts/spare_table.py $(SPARE_BAD)/lost.def $(SPARE_ISLANDS) --rst $(SPARE_BAD)/lost.rst \
	    --csv $(SPARE_BAD)/lost.csv; then echo "test_spare_table: a layout without spare_00_nand1 passed"; exit 1; fi
	echo "test_spare_table: a moved spare and a lost one both fail, as they must"

# Pictures of the routed layout
pictures: $(FINAL_DIR)/routed.png $(FINAL_DIR)/clock_tree.png $(FINAL_DIR)/spares.png

# The islands marked on the final placement, red on the grid and cyan beside the control logic
$(FINAL_DIR)/spares.png: $(FINAL_DIR)/vxu.def $(SPARE_ISLANDS) flow/spare_picture.tcl scripts/spare_table.py
	PICTURE_DEF=$(FINAL_DIR)/vxu.def PICTURE_PNG=$(abspath $(FINAL_DIR)/cells.png) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/spare_picture.tcl > $(LAYOUT_DIR)/logs/spare_picture.log 2>&1 \
	    || { tail -n 20 $(LAYOUT_DIR)/logs/spare_picture.log; exit 1; }
	$(SPARE_TABLE) --rst $(FINAL_DIR)/spares.rst --csv $(FINAL_DIR)/spares.csv \
	    --draw $(FINAL_DIR)/spares.draw --size $$(identify -format %wx%h $(FINAL_DIR)/cells.png)
	convert $(FINAL_DIR)/cells.png -draw "$$(cat $(FINAL_DIR)/spares.draw)" $@

$(FINAL_DIR)/routed.png: $(FINAL_DIR)/vxu.def flow/picture.tcl
	PICTURE_DEF=$(FINAL_DIR)/vxu.def PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/logs/routed_picture.log 2>&1 \
	    || { tail -n 20 $(LAYOUT_DIR)/logs/routed_picture.log; exit 1; }

$(FINAL_DIR)/clock_tree.png: $(FINAL_DIR)/vxu.def scripts/clock_picture.tcl
	PICTURE_DEF=$(FINAL_DIR)/vxu.def PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit scripts/clock_picture.tcl > $(LAYOUT_DIR)/logs/clock_picture.log 2>&1 \
	    || { tail -n 20 $(LAYOUT_DIR)/logs/clock_picture.log; exit 1; }
