# Neston-VXU build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

all: synth

include tools/tools.mk

# Python with the layout database module; the machine's environment names it
PYTHON_EXE ?= python3

# Platform
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Threshold voltages
# The first one gives the flops and the clock buffers.
VT := LVT RVT SLVT

vt_tag = $(patsubst %VT,%,$(1))
cell_libs = $(foreach vt,$(VT),\
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)

SS_LIBS := $(call cell_libs,SS)
TT_LIBS := $(call cell_libs,TT)
FF_LIBS := $(call cell_libs,FF)
SRAMS := fakeram_256x128 fakeram7_128x64 fakeram7_64x256
SRAM_LIBS := $(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram).lib)
SRAM_LEFS := $(foreach sram,$(SRAMS),$(LEF_DIR)/$(sram).lef)
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

export PLATFORM_DIR VT SS_LIBS TT_LIBS FF_LIBS SRAM_LIBS SRAM_LEFS TECH_LEF CELL_LEFS

# Design
VXU_FILES := rtl/vxu.f
# Constraints of each mode are these prefixes with the mode's name and .sdc
SDC_PREFIX := constraints/vxu_
CHAIN_SDC_PREFIX := constraints/vxu_chain_
VXU_PARAMETERS :=
PLATFORM_FILES := $(SS_LIBS) $(SRAM_LIBS) $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)

STAMP := python3 scripts/stamp.py

.PHONY: all synth synth_chain equivalence unit FORCE
.PRECIOUS: build/vxu/synth/units/%.sha256

# Synthesis
SYNTH_DIR := build/vxu/synth
SYNTH_RUN = $(call synthesize,vxu,$(VXU_FILES),$(SDC_PREFIX)func.sdc,$(SYNTH_DIR),$(VXU_PARAMETERS))

synth: $(SYNTH_DIR)/vxu.v $(SYNTH_DIR)/vxu.sdc

$(SYNTH_DIR)/inputs.sha256: FORCE
	@$(STAMP) $@ --list $(VXU_FILES) $(SDC_PREFIX)func.sdc tools/synth.tcl $(PLATFORM_FILES) \
	    --text "$(SYNTH_VERSION)" --text "$(SYNTH_RUN)"

$(SYNTH_DIR)/vxu.v $(SYNTH_DIR)/vxu.sdc &: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_RUN)
	cp $(SDC_PREFIX)func.sdc $(SYNTH_DIR)/vxu.sdc
	cat $(SYNTH_DIR)/summary.txt

# Chain synthesis
# The stages are hardened, so synthesis keeps them as black boxes.
CHAIN_DIR := build/vxu_chain/synth
CHAIN_FILE_LIST := $(VXU_FILES)
CHAIN_TOP_FILE := rtl/vxu_chain.sv
CHAIN_SOURCES := $(CHAIN_FILE_LIST) $(CHAIN_TOP_FILE)
CHAIN_RUN = $(call synthesize,vxu_chain,'$(CHAIN_SOURCES)',$(CHAIN_SDC_PREFIX)func.sdc,$(CHAIN_DIR),blackbox=vxu)

synth_chain: $(CHAIN_DIR)/vxu_chain.v $(CHAIN_DIR)/vxu_chain.sdc

$(CHAIN_DIR)/inputs.sha256: FORCE
	@$(STAMP) $@ --list $(CHAIN_FILE_LIST) $(CHAIN_TOP_FILE) $(CHAIN_SDC_PREFIX)func.sdc tools/synth.tcl $(PLATFORM_FILES) \
	    --text "$(SYNTH_VERSION)" --text "$(CHAIN_RUN)"

$(CHAIN_DIR)/vxu_chain.v $(CHAIN_DIR)/vxu_chain.sdc &: $(CHAIN_DIR)/inputs.sha256
	rm -rf $(CHAIN_DIR)/stages
	$(CHAIN_RUN)
	cp $(CHAIN_SDC_PREFIX)func.sdc $(CHAIN_DIR)/vxu_chain.sdc
	cat $(CHAIN_DIR)/summary.txt

# One unit alone
# make unit UNIT=vxu_lane
UNIT ?= vxu_lane
UNIT_DIR := $(SYNTH_DIR)/units

unit: $(UNIT_DIR)/$(UNIT).v

$(UNIT_DIR)/%.sha256: FORCE
	@$(STAMP) $@ --list $(VXU_FILES) constraints/vxu_unit.sdc tools/synth.tcl $(PLATFORM_FILES) \
	    --text "$(SYNTH_VERSION)" --text "$(call synthesize,$*,$(VXU_FILES),constraints/vxu_unit.sdc,$(UNIT_DIR)/$*,)"

$(UNIT_DIR)/%.v: $(UNIT_DIR)/%.sha256
	rm -rf $(UNIT_DIR)/$*/stages
	$(call synthesize,$*,$(VXU_FILES),constraints/vxu_unit.sdc,$(UNIT_DIR)/$*,)
	cp $(UNIT_DIR)/$*/$*.v $@
	cat $(UNIT_DIR)/$*/summary.txt

# Equivalence checking
# The layout stages point EQUIV_NETLIST at their last netlist.
EQUIV_DIR := build/vxu/equivalence
EQUIV_NETLIST ?= $(SYNTH_DIR)/vxu.v
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_RUN = $(call prove_equal,vxu,$(VXU_FILES),$(EQUIV_NETLIST),$(EQUIV_STAGES),$(EQUIV_DIR),$(VXU_PARAMETERS))

equivalence: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/inputs.sha256: $(EQUIV_NETLIST) FORCE
	@$(STAMP) $@ --list $(VXU_FILES) $(EQUIV_NETLIST) tools/equiv.sh scripts/drop_ports.py $(SS_LIBS) $(SRAM_LIBS) \
	    --text "$(EQUIV_VERSION)" --text "$(SYNTH_VERSION)" --text "$(EQUIV_RUN)"

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha256
	rm -f $@
	$(EQUIV_RUN)
	touch $@

# Layout stages
include flow/layout.mk

# Views and the chain level
include flow/chain.mk

# Own simulation checks
include tests/checks.mk

# Halt on overflow, a patch on copies of the RTL and testbench, laid out as a block of its own
include eco/halt.mk

# The 1.2 GHz speed grade
include grade/grade.mk

# The compact outline
include compact/compact.mk

# Checks
.PHONY: bench bench_tb ci

bench: bench_tb
	tests/run_bench.sh

# The bench with the pass-through run, a patch on a copy of the locked testbench. The copy of the
# halt change takes the same patch ahead of its own (eco/halt.mk).
BENCH_DIR := build/vxu
BENCH_TB_PATCH := tests/passthrough_tb.patch

bench_tb: $(BENCH_DIR)/tb.applied

$(BENCH_DIR)/tb.sha256: FORCE
	@$(STAMP) $@ $(sort $(wildcard tb/*)) $(BENCH_TB_PATCH) scripts/apply_patch.sh

$(BENCH_DIR)/tb.applied: $(BENCH_DIR)/tb.sha256
	scripts/apply_patch.sh tb $(BENCH_TB_PATCH) $(BENCH_DIR)
	touch $@

ci:
	scripts/ci.sh

# Hand-off set
# Everything that the chip team receives, built from the routed database and copied into one folder
# with its sizes and checksums. The pin map document in doc/ is committed, and the set is made only when it
# matches the views (make pin_map regenerates it).
PIN_MAP := doc/pin_map.rst
# The pin map that the document names in its first line; a grade with the base's pins checks against it
PIN_MAP_SOURCE := build/vxu/views/vxu_pins.csv
PIN_MAP_TITLE := Neston-VXU pin map
HANDOFF_DIR := build/handoff
# $(call handoff_files,FINAL_DIR,VIEWS_DIR)
handoff_files = $(1)/vxu.gds $(2)/vxu.lef $(2)/vxu.v \
    $(foreach corner,ss tt ff,$(2)/vxu_$(corner).lib $(2)/vxu_$(corner).spef $(2)/vxu_$(corner).ocv.rpt) \
    $(2)/vxu_func.sdc $(2)/vxu_shift.sdc $(2)/vxu_pins.csv $(PIN_MAP) $(SPARE_DOC).rst $(SPARE_DOC).csv
HANDOFF_FILES := $(call handoff_files,$(FINAL_DIR),$(VIEWS_DIR))

# $(call write_handoff,HANDOFF_DIR,FILES,DATABASE): copy the files and write their manifest
write_handoff = rm -rf $(1) && mkdir -p $(1) && cp $(2) $(1)/ && \
    { echo "commit $$(git rev-parse HEAD)$$(git status --porcelain --untracked-files=no | grep -q . && echo ' with local changes')"; \
    echo "database $$(sha256sum < $(3) | cut -d ' ' -f 1) $(3)"; \
    echo "size_bytes sha256 file"; \
    ( cd $(1) && for file in $(notdir $(2)); do \
        echo "$$(stat -c %s $$file) $$(sha256sum < $$file | cut -d ' ' -f 1) $$file"; done ); } > $(1)/MANIFEST.txt && \
    cat $(1)/MANIFEST.txt

.PHONY: pin_map check_pin_map test_pin_map check_lef_pins test_check_lef_pins handoff

pin_map: $(VIEWS_DIR)/vxu_pins.csv
	python3 scripts/pin_table.py $< --output $(PIN_MAP) --title '$(PIN_MAP_TITLE)'

check_pin_map: $(VIEWS_DIR)/vxu_pins.csv
	python3 scripts/pin_table.py $< --source $(PIN_MAP_SOURCE) --check $(PIN_MAP) --title '$(PIN_MAP_TITLE)'

test_pin_map: $(VIEWS_DIR)/vxu_pins.csv
	python3 tests/test_pin_table.py $< $(PIN_MAP)

check_lef_pins: $(VIEWS_DIR)/vxu.lef
	python3 scripts/check_floorplan.py --lef $<

test_check_lef_pins: $(VIEWS_DIR)/vxu.lef
	python3 tests/test_check_floorplan.py --lef $<

handoff: views gds check_pin_map check_lef_pins check_spare_table
	$(call write_handoff,$(HANDOFF_DIR),$(HANDOFF_FILES),$(FINAL_DIR)/vxu.odb)

# Timing of the hand-off set alone
# Each mode at each corner in a session of its own that reads the netlist, the SPEF and the SDC of
# the hand-off folder and the kit's LEF and Liberty, and nothing of the sign-off installation. It
# reports the worst setup and hold slack and fails on a port without a budget.
HANDOFF_TIMING_DIR := build/handoff_timing
HANDOFF_TIMING_THREADS := 4
HANDOFF_MODES := func shift

.PHONY: handoff_timing test_handoff_timing

# $(call handoff_session,FOLDER,MODE,CORNER,TABLE)
handoff_session = mkdir -p $(dir $(4)) && \
    HANDOFF_DIR=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_TABLE=$(4) \
    $(PNR) -no_init -threads $(HANDOFF_TIMING_THREADS) -exit scripts/handoff_timing.tcl > $(4:.tsv=.log) 2>&1 \
    || { tail -n 20 $(4:.tsv=.log); exit 1; }

handoff_timing: handoff
	rm -rf $(HANDOFF_TIMING_DIR)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
	    $(call handoff_session,$(HANDOFF_DIR),$(mode),$(corner),$(HANDOFF_TIMING_DIR)/$(mode)_$(corner).tsv) &&)) true
	python3 scripts/handoff_timing.py $(HANDOFF_TIMING_DIR) --report $(HANDOFF_TIMING_DIR)/summary.rpt \
	    $(if $(HANDOFF_SIGNOFF),--signoff $(HANDOFF_SIGNOFF))

# The same set timed with a gate's inputs one by one in the layout tool's timer, which by default takes
# two inputs of one gate on one net as switching together (run record "Hand-off timing of the patched
# block in two timers"). It must stay within 1 ps of sign-off.
.PHONY: handoff_timing_one_by_one
handoff_timing_one_by_one:
	HANDOFF_TIMER_SETTINGS=$(PNR_TIMER_ONE_BY_ONE) $(MAKE) --no-print-directory handoff_timing \
	    HANDOFF_TIMING_DIR=$(HANDOFF_TIMING_DIR)_one_by_one

# The session must fail on a hand-off SDC whose reference pin names no pin, and the check on one that
# leaves an input without its hold budget.
HANDOFF_BAD := build/handoff_timing_bad
test_handoff_timing: handoff
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/pin $(HANDOFF_BAD)/delay
	cp $(HANDOFF_DIR)/vxu.v $(HANDOFF_DIR)/vxu_ss.spef $(HANDOFF_DIR)/vxu_func.sdc $(HANDOFF_BAD)/pin/
	sed -i 's|^\(set core \[list -clock clk -reference_pin \[get_pins {\)\([^}]*\)/CLK}|\1\2_renamed/CLK}|' \
	    $(HANDOFF_BAD)/pin/vxu_func.sdc
	grep -q '_renamed/CLK}' $(HANDOFF_BAD)/pin/vxu_func.sdc
	if ( $(call handoff_session,$(HANDOFF_BAD)/pin,func,SS,$(HANDOFF_BAD)/pin/func_SS.tsv) ) > /dev/null; then \
	    echo "test_handoff_timing: an SDC with a renamed reference pin was read"; exit 1; fi
	cp $(HANDOFF_DIR)/vxu.v $(HANDOFF_DIR)/vxu_ff.spef $(HANDOFF_DIR)/vxu_func.sdc $(HANDOFF_BAD)/delay/
	grep -q '^set_input_delay {\*}$$core -min 0 $$stream_inputs$$' $(HANDOFF_BAD)/delay/vxu_func.sdc
	sed -i '/^set_input_delay {\*}$$core -min 0 $$stream_inputs$$/d' $(HANDOFF_BAD)/delay/vxu_func.sdc
	$(call handoff_session,$(HANDOFF_BAD)/delay,func,FF,$(HANDOFF_BAD)/delay/func_FF.tsv)
	if python3 scripts/handoff_timing.py $(HANDOFF_BAD)/delay --modes func --corners FF \
	    --report $(HANDOFF_BAD)/delay/summary.rpt; then \
	    echo "test_handoff_timing: an SDC without the stream inputs' hold budget passed"; exit 1; fi
	grep -q 'no hold budget' $(HANDOFF_BAD)/delay/summary.rpt
	echo "test_handoff_timing: a renamed reference pin and a removed input delay both fail, as they must"

# Targets that sign-off does not measure
.PHONY: slvt_share test_slvt_share signoff

slvt_share: $(FINAL_DIR)/vxu.def
	python3 scripts/slvt_share.py $(FINAL_DIR)/vxu.def

test_slvt_share: $(FINAL_DIR)/vxu.def
	! python3 scripts/slvt_share.py $(FINAL_DIR)/vxu.def --limit 0.01

# Every level from the sources to GDS, its sign-off and our own checks
signoff:
	scripts/signoff_all.sh
