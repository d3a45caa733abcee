# Hand-off views of the block, the two-stage chain to GDS, and its flat timing

lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))
CORNERS := SS TT FF

# Views of the block
# Each corner is written in a session of its own, since a session with several corners would give
# every view the slow clock-to-output. The slow session also writes the corner-free views.
VIEWS_DIR := build/vxu/views
VIEWS_DB ?= build/vxu/final/vxu.odb
VIEWS_THREADS := 4
VIEWS_SPEF := $(VIEWS_DIR)/vxu.spef
VIEWS_COMMON := flow/views.tcl $(VIEWS_DIR)/views.sdc $(VIEWS_DB) $(VIEWS_SPEF) $(SRAM_LIBS)

.PHONY: views chain chain_grid_ir chain_bumps flat_timing test_flat_timing chain_port_budgets \
    test_chain_port_budgets ir_share
.PRECIOUS: $(VIEWS_DIR)/%.sha256 $(VIEWS_DIR)/reference_%.tsv

views: $(foreach corner,$(CORNERS),$(VIEWS_DIR)/vxu_$(call lower,$(corner)).lib) \
    $(VIEWS_DIR)/vxu.lef $(VIEWS_DIR)/vxu_func.sdc $(VIEWS_DIR)/vxu_shift.sdc

# The model writer counts a port's driving cell into every arc, so the views' constraints leave them out.
# They also leave scan_en free, so that the views carry the scan arcs beside the functional ones and
# the chain can time its scan ports in the shift mode. The chain's own modes then hold scan_en.
$(VIEWS_DIR)/views.sdc: $(SDC_PREFIX)func.sdc flow/chain.mk
	mkdir -p $(VIEWS_DIR)
	grep -q '^set_case_analysis 0 \[get_ports scan_en\]$$' $<
	grep -v -e '^set_driving_cell' -e '^set_case_analysis 0 \[get_ports scan_en\]$$' $< > $@

# Hand-off constraints of each mode
# The mode's constraints pick the register clock pin that each port budget counts from when they are
# read, through an SDC procedure of the sign-off installation. The hand-off SDC names the pins that they pick
# at the final layout with the SS, TT and FF corners loaded, and stands alone.
HANDOFF_SDC_INPUTS = scripts/handoff_sdc.tcl $(VIEWS_DIR)/vxu.v $(VIEWS_SPEF) $(SS_LIBS) $(TT_LIBS) $(FF_LIBS) \
    $(SRAM_LIBS) $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)

$(VIEWS_DIR)/reference_%.tsv: $(SDC_PREFIX)%.sdc $(HANDOFF_SDC_INPUTS)
	mkdir -p $(VIEWS_DIR)/logs
	HANDOFF_NETLIST=$(VIEWS_DIR)/vxu.v HANDOFF_SDC=$< HANDOFF_TABLE=$@ HANDOFF_SPEF_ss=$(VIEWS_SPEF) \
	    HANDOFF_SPEF_tt=$(VIEWS_SPEF) HANDOFF_SPEF_ff=$(VIEWS_SPEF) \
	    $(PNR) -no_init -threads $(VIEWS_THREADS) -exit scripts/handoff_sdc.tcl \
	    > $(VIEWS_DIR)/logs/reference_$*.log 2>&1 \
	    || { tail -n 20 $(VIEWS_DIR)/logs/reference_$*.log; rm -f $@; exit 1; }

$(VIEWS_DIR)/vxu_%.sdc: $(SDC_PREFIX)%.sdc scripts/handoff_sdc.py $(VIEWS_DIR)/reference_%.tsv
	python3 scripts/handoff_sdc.py $< $(VIEWS_DIR)/reference_$*.tsv --output $@

# Parasitics of the final layout
# OpenROAD extracts them from the final DEF as sign-off reads it, since the router's own extraction
# gave 8% more capacitance in all (flow/parasitics.tcl). One set of rules serves every corner,
# so each corner's view and hand-off SPEF take the same extraction.
PARASITICS_DEF ?= build/vxu/final/vxu.def
$(VIEWS_DIR)/parasitics.sha256: $(PARASITICS_DEF) FORCE
	@mkdir -p $(VIEWS_DIR)
	@$(STAMP) $@ flow/parasitics.tcl $(PARASITICS_DEF) $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) \
	    $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules --text "$$(openroad -version)"

$(VIEWS_SPEF): $(VIEWS_DIR)/parasitics.sha256
	mkdir -p $(VIEWS_DIR)/logs
	PARASITICS_DEF=$(PARASITICS_DEF) PARASITICS_SPEF=$@ openroad -no_init -threads $(VIEWS_THREADS) \
	    -exit flow/parasitics.tcl > $(VIEWS_DIR)/logs/parasitics.log 2>&1 \
	    || { tail -n 20 $(VIEWS_DIR)/logs/parasitics.log; rm -f $@; exit 1; }

# $(call views_session,CORNER)
views_session = mkdir -p $(VIEWS_DIR)/logs && \
    VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$(1) VIEWS_DB=$(VIEWS_DB) VIEWS_SDC=$(VIEWS_DIR)/views.sdc \
    VIEWS_SPEF=$(VIEWS_SPEF) \
    $(PNR) -no_init -threads $(VIEWS_THREADS) -exit flow/views.tcl > $(VIEWS_DIR)/logs/views_$(1).log 2>&1 \
    || { tail -n 20 $(VIEWS_DIR)/logs/views_$(1).log; exit 1; }

define views_corner
$(VIEWS_DIR)/views_$(1).sha256: $(VIEWS_DIR)/views.sdc $(VIEWS_DB) $(VIEWS_SPEF) FORCE
	@$$(STAMP) $$@ $(VIEWS_COMMON) $($(1)_LIBS) --text "$(PNR) $(PNR_VERSION)"

$(VIEWS_DIR)/vxu_$(call lower,$(1)).lib $(VIEWS_DIR)/vxu_$(call lower,$(1)).spef \
    $(VIEWS_DIR)/vxu_$(call lower,$(1))_plain.lib $(2) &: $(VIEWS_DIR)/views_$(1).sha256
	$$(call views_session,$(1))
	cp $(VIEWS_SPEF) $(VIEWS_DIR)/vxu_$(call lower,$(1)).spef
endef

$(eval $(call views_corner,SS,$(VIEWS_DIR)/vxu.lef $(VIEWS_DIR)/vxu.v $(VIEWS_DIR)/vxu_pins.csv))
$(eval $(call views_corner,TT,))
$(eval $(call views_corner,FF,))

# Chain layout
CHAIN_LAYOUT_DIR := build/vxu_chain/layout
CHAIN_FINAL_DIR := build/vxu_chain/final
CHAIN_NETLIST ?= $(CHAIN_DIR)/vxu_chain.v
CHAIN_SDC := $(CHAIN_SDC_PREFIX)func.sdc
CHAIN_THREADS := 4
STAGE_LEF := $(VIEWS_DIR)/vxu.lef
STAGE_SS_LIB := $(VIEWS_DIR)/vxu_ss.lib
STAGE_GDS ?= build/vxu/final/vxu.gds
CHAIN_CELL_GDS := $(foreach vt,$(VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
CHAIN_COMMON := flow/chain_settings.tcl flow/chain_open.tcl flow/chain_constraints.tcl $(CHAIN_SDC) \
    $(SS_LIBS) $(STAGE_SS_LIB) $(PLATFORM_DIR)/setRC.tcl

.PRECIOUS: $(CHAIN_LAYOUT_DIR)/%.sha256 $(CHAIN_LAYOUT_DIR)/%.odb

chain: $(CHAIN_FINAL_DIR)/vxu_chain.gds $(CHAIN_LAYOUT_DIR)/reports/grid_ir.rpt

# $(call chain_stage,SCRIPT)
chain_stage = mkdir -p $(CHAIN_LAYOUT_DIR)/logs && \
    CHAIN_LAYOUT_DIR=$(CHAIN_LAYOUT_DIR) CHAIN_FINAL_DIR=$(CHAIN_FINAL_DIR) CHAIN_NETLIST=$(CHAIN_NETLIST) \
    CHAIN_SDC=$(CHAIN_SDC) STAGE_LEF=$(STAGE_LEF) STAGE_SS_LIB=$(STAGE_SS_LIB) \
    $(PNR) -no_init -threads $(CHAIN_THREADS) -exit flow/$(1).tcl > $(CHAIN_LAYOUT_DIR)/logs/$(1).log 2>&1 \
    || { tail -n 20 $(CHAIN_LAYOUT_DIR)/logs/$(1).log; exit 1; }

# $(call chain_stamp,STAMP,SCRIPT,INPUTS)
chain_stamp = $(STAMP) $(1) flow/$(2).tcl $(CHAIN_COMMON) $(3) --text "$(PNR) $(PNR_VERSION)"

# Floorplan stage
$(CHAIN_LAYOUT_DIR)/1_chain_floorplan.sha256: $(CHAIN_NETLIST) $(STAGE_LEF) FORCE
	@$(call chain_stamp,$@,chain_floorplan,$(CHAIN_NETLIST) $(TECH_LEF) $(CELL_LEFS) $(STAGE_LEF))

$(CHAIN_LAYOUT_DIR)/1_chain_floorplan.odb: $(CHAIN_LAYOUT_DIR)/1_chain_floorplan.sha256
	$(call chain_stage,chain_floorplan)

# Later stages
# $(call chain_step,NUMBER,NAME,PREVIOUS)
define chain_step
$(CHAIN_LAYOUT_DIR)/$(1)_$(2).sha256: $(CHAIN_LAYOUT_DIR)/$(3).odb FORCE
	@$$(call chain_stamp,$$@,$(2),$(CHAIN_LAYOUT_DIR)/$(3).odb)

$(CHAIN_LAYOUT_DIR)/$(1)_$(2).odb: $(CHAIN_LAYOUT_DIR)/$(1)_$(2).sha256
	$$(call chain_stage,$(2))
endef

$(eval $(call chain_step,2,chain_power_grid,1_chain_floorplan))
$(eval $(call chain_step,3,chain_place,2_chain_power_grid))
$(eval $(call chain_step,4,chain_clock,3_chain_place))
$(eval $(call chain_step,5,chain_route,4_chain_clock))
$(eval $(call chain_step,6,chain_final,5_chain_route))

$(CHAIN_FINAL_DIR)/vxu_chain.def $(CHAIN_FINAL_DIR)/vxu_chain.v $(CHAIN_FINAL_DIR)/vxu_chain.spef: \
    $(CHAIN_LAYOUT_DIR)/6_chain_final.odb

# Early drop of the chip grid
chain_grid_ir: $(CHAIN_LAYOUT_DIR)/reports/grid_ir.rpt

$(CHAIN_LAYOUT_DIR)/chain_grid_ir.sha256: $(CHAIN_LAYOUT_DIR)/2_chain_power_grid.odb FORCE
	@$(call chain_stamp,$@,chain_grid_ir,$(CHAIN_LAYOUT_DIR)/2_chain_power_grid.odb)

$(CHAIN_LAYOUT_DIR)/reports/grid_ir.rpt $(CHAIN_LAYOUT_DIR)/reports/power_sources.toml &: \
    $(CHAIN_LAYOUT_DIR)/chain_grid_ir.sha256
	$(call chain_stage,chain_grid_ir)

# Bumps for sign-off
# The chain's sign-off configuration takes the bumps as drop sources from a generated file in
# signoff/, which is copied only when the bumps move.
CHAIN_BUMPS := signoff/vxu_chain_bumps.toml

chain_bumps: $(CHAIN_LAYOUT_DIR)/reports/power_sources.toml
	cmp -s $< $(CHAIN_BUMPS) || cp $< $(CHAIN_BUMPS)

# GDS of the chain
# The reader takes relative LEF paths from the DEF's folder, so the stage's LEF is named in full.
$(CHAIN_FINAL_DIR)/vxu_chain.gds: $(CHAIN_FINAL_DIR)/vxu_chain.def scripts/merge_gds.py $(STAGE_GDS) $(STAGE_LEF) \
    $(CHAIN_CELL_GDS)
	$(PYTHON_EXE) scripts/merge_gds.py $< $@ --top vxu_chain --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(abspath $(STAGE_LEF)),--lef $(lef)) \
	    $(foreach gds,$(CHAIN_CELL_GDS) $(STAGE_GDS),--gds $(gds)) > $(CHAIN_LAYOUT_DIR)/logs/chain_gds.log 2>&1 \
	    || { tail -n 20 $(CHAIN_LAYOUT_DIR)/logs/chain_gds.log; exit 1; }
	tail -n 1 $(CHAIN_LAYOUT_DIR)/logs/chain_gds.log

# Flat timing against the views
# Setup and hold are compared at SS, TT and FF in both modes, for every stream, ring and scan port
# that the mode times and every net across the abutted edge. Each corner is timed in a session of
# its own, as its view was written.
FLAT_DIR := build/vxu_chain/flat
FLAT_THREADS := 4
FLAT_INPUTS := scripts/flat_timing.tcl $(CHAIN_FINAL_DIR)/vxu_chain.v $(CHAIN_FINAL_DIR)/vxu_chain.spef \
    $(VIEWS_DIR)/vxu.v $(CHAIN_SDC) $(SRAM_LIBS)

# $(call flat_session,VIEW,CORNER,STAGE_LIB,TABLE[,SDC])
flat_session = mkdir -p $(FLAT_DIR) && \
    FLAT_VIEW=$(1) FLAT_CORNER=$(2) STAGE_LIB=$(3) FLAT_TABLE=$(4) STAGE_NETLIST=$(VIEWS_DIR)/vxu.v \
    STAGE_SPEF=$(VIEWS_DIR)/vxu_$(call lower,$(2)).spef CHAIN_NETLIST=$(CHAIN_FINAL_DIR)/vxu_chain.v \
    CHAIN_SPEF=$(CHAIN_FINAL_DIR)/vxu_chain.spef CHAIN_SDC=$(or $(5),$(CHAIN_SDC)) \
    $(PNR) -no_init -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(4:.tsv=.log) 2>&1 \
    || { tail -n 20 $(4:.tsv=.log); exit 1; }

define flat_corner
$(FLAT_DIR)/views_$(1)_$(2).tsv: export FLAT_MODE := $(1)
$(FLAT_DIR)/views_$(1)_$(2).tsv: $(FLAT_INPUTS) $(CHAIN_SDC_PREFIX)$(1).sdc \
    $(VIEWS_DIR)/vxu_$(call lower,$(2)).lib $($(2)_LIBS)
	$$(call flat_session,views,$(2),$(VIEWS_DIR)/vxu_$(call lower,$(2)).lib,$$@,$(CHAIN_SDC_PREFIX)$(1).sdc)

$(FLAT_DIR)/flat_$(1)_$(2).tsv: export FLAT_MODE := $(1)
$(FLAT_DIR)/flat_$(1)_$(2).tsv: $(FLAT_INPUTS) $(CHAIN_SDC_PREFIX)$(1).sdc \
    $(VIEWS_DIR)/vxu_$(call lower,$(2)).spef $($(2)_LIBS)
	$$(call flat_session,flat,$(2),,$$@,$(CHAIN_SDC_PREFIX)$(1).sdc)
endef

$(foreach mode,func shift,$(foreach corner,$(CORNERS),$(eval $(call flat_corner,$(mode),$(corner)))))

flat_tables = $(foreach mode,func shift,$(foreach corner,$(CORNERS),\
    $(FLAT_DIR)/views_$(mode)_$(corner).tsv $(FLAT_DIR)/flat_$(mode)_$(corner).tsv))
flat_pairs = $(foreach mode,func shift,$(foreach corner,$(CORNERS),\
    $(corner):$(mode):$(FLAT_DIR)/views_$(mode)_$(corner).tsv:$(FLAT_DIR)/flat_$(mode)_$(corner).tsv))

flat_timing: $(FLAT_DIR)/passed

$(FLAT_DIR)/passed: scripts/flat_compare.py $(flat_tables)
	rm -f $@
	python3 scripts/flat_compare.py $(flat_pairs) --report $(FLAT_DIR)/compare.rpt
	touch $@

# The comparison must fail on views that lack the block's OCV. Their hold at FF is the most
# optimistic, so that corner is timed with the plain view and compared with flat timing. It must
# also fail on a view whose hold tables of one input at SS, or setup tables at FF, are raised by
# 25 ps, and there on that check alone.
FLAT_SHIFTED_PIN := s_axis_tdata[5]

# $(call flat_shifted,CORNER,CHECK)
flat_shifted = python3 tests/shift_lib_table.py $(VIEWS_DIR)/vxu_$(call lower,$(1)).lib $(FLAT_DIR)/shifted_$(1)_$(2).lib \
        --pin '$(FLAT_SHIFTED_PIN)' --check $(2) --shift-ps 25 && \
    $(call flat_session,views,$(1),$(FLAT_DIR)/shifted_$(1)_$(2).lib,$(FLAT_DIR)/shifted_$(1)_$(2).tsv) && \
    if python3 scripts/flat_compare.py $(1):func:$(FLAT_DIR)/shifted_$(1)_$(2).tsv:$(FLAT_DIR)/flat_func_$(1).tsv \
        --report $(FLAT_DIR)/shifted_$(1)_$(2).rpt > /dev/null; then \
        echo "test_flat_timing: a view with raised $(2) tables at $(1) passed the comparison"; exit 1; fi && \
    grep -qF 'FAIL $(1) func $(2): port:$(FLAT_SHIFTED_PIN) differs by' $(FLAT_DIR)/shifted_$(1)_$(2).rpt && \
    awk '/^FAIL/ && !/^FAIL $(1) func $(2): / { print; other = 1 } END { exit other }' $(FLAT_DIR)/shifted_$(1)_$(2).rpt

test_flat_timing: export FLAT_MODE := func
test_flat_timing: $(FLAT_DIR)/flat_func_SS.tsv $(FLAT_DIR)/flat_func_FF.tsv $(VIEWS_DIR)/vxu_ss.lib $(VIEWS_DIR)/vxu_ff.lib \
    $(VIEWS_DIR)/vxu_ff_plain.lib tests/shift_lib_table.py $(FLAT_INPUTS)
	$(call flat_session,views,FF,$(VIEWS_DIR)/vxu_ff_plain.lib,$(FLAT_DIR)/plain_FF.tsv)
	if python3 scripts/flat_compare.py FF:func:$(FLAT_DIR)/plain_FF.tsv:$(FLAT_DIR)/flat_func_FF.tsv \
	    --report $(FLAT_DIR)/plain_compare.rpt; then \
	    echo "test_flat_timing: the views without OCV passed the comparison"; exit 1; fi
	grep -q '^FAIL FF func hold: .* differs by' $(FLAT_DIR)/plain_compare.rpt
	$(call flat_shifted,SS,hold)
	$(call flat_shifted,FF,setup)
	echo "test_flat_timing: the views without OCV, and views with raised hold tables at SS and setup tables" \
	    "at FF, fail, as they must"

# Port budgets timed flat
# The stages' timing views hide their registers, so sign-off timing of the chain counts the port
# budgets from the chain's clock port. Here both stages are their routed netlists, and the budgets
# count from the mean clock arrival at their registers, setup and hold at every corner in both
# modes.
chain_port_budgets: $(foreach mode,func shift,$(foreach corner,$(CORNERS),$(FLAT_DIR)/budgets_$(mode)_$(corner).tsv))

# $(call budget_session,MODE,CORNER)
define budget_session
$(FLAT_DIR)/budgets_$(1)_$(2).tsv: export FLAT_MODE := $(1)
$(FLAT_DIR)/budgets_$(1)_$(2).tsv: $(FLAT_INPUTS) $(CHAIN_SDC_PREFIX)$(1).sdc \
    $(VIEWS_DIR)/vxu_$(call lower,$(2)).spef $($(2)_LIBS)
	$$(call flat_session,budgets,$(2),,$$@,$(CHAIN_SDC_PREFIX)$(1).sdc)
	grep -E '^(FIGURE|flat_timing: (mean|worst|every))' $$(@:.tsv=.log)
endef

$(foreach mode,func shift,$(foreach corner,$(CORNERS),$(eval $(call budget_session,$(mode),$(corner)))))

# The check must fail when the stream budgets are 600 ps in place of the level's own (465 ps). Port
# checks that meet the level's budget at SS must then miss, whatever the design's own misses.
STREAM_BUDGET_PS := 465
test_chain_port_budgets: export FLAT_MODE := func
test_chain_port_budgets: $(FLAT_INPUTS) $(VIEWS_DIR)/vxu_ss.spef $(SS_LIBS)
	sed 's/-max $(STREAM_BUDGET_PS) /-max 600 /' $(CHAIN_SDC) > $(FLAT_DIR)/test_600.sdc
	grep -q -- '-max 600 $$stream_outputs' $(FLAT_DIR)/test_600.sdc
	( $(call flat_session,budgets,SS,,$(FLAT_DIR)/test_own_SS.tsv) ) > /dev/null || true
	if ( $(call flat_session,budgets,SS,,$(FLAT_DIR)/test_600_SS.tsv,$(FLAT_DIR)/test_600.sdc) ) > /dev/null; then \
	    echo "test_chain_port_budgets: a budget of 600 ps passed"; exit 1; fi
	awk -F '\t' 'FNR == 1 { next } NR == FNR { if ($$3 != "none" && $$3 >= 0) met[$$1, $$2] = 1; next } \
	    met[$$1, $$2] && $$3 != "none" && $$3 < 0 { missed++ } \
	    END { printf "test_chain_port_budgets: %d port checks meet $(STREAM_BUDGET_PS) ps and miss 600 ps\n", missed; exit !missed }' \
	    $(FLAT_DIR)/test_own_SS.tsv $(FLAT_DIR)/test_600_SS.tsv

# Drop shares of the two levels
# Both levels' sign-off runs must have judged their drop. Their drops add, within 2% of the supply.
BLOCK_REPORT ?= build/signoff/vxu/report.json
CHAIN_REPORT ?= build/signoff/vxu_chain/report.json

ir_share:
	python3 scripts/ir_share.py --block $(BLOCK_REPORT) --chain $(CHAIN_REPORT)
