# Reset and scan simulation checks

CHECKS_DIR := build/checks
CHECK_THREADS := 4
CHECK_SEED := 1

CELL_MODELS := $(CHECKS_DIR)/cells/asap7_cells.v
SRAM_MODELS := sim/fakeram_256x128.v sim/fakeram7_128x64.v sim/fakeram7_64x256.v
RTL_MODELS := $(foreach model,$(SRAM_MODELS) sim/ICGx1_ASAP7_75t_R.v,--library $(model))
NETLIST_MODELS := --netlist --library $(CELL_MODELS) $(foreach model,$(SRAM_MODELS),--library $(model))

.PHONY: xcheck xcheck_netlist xcheck_bad scan_shift scan_shift_bad test_scan_stitch

# $(call check_sim,WORK_DIR,TOP,PASS_LINE,ARGUMENTS)
check_sim = tools/check_sim.sh $(1) $(2) "$(3)" $(CHECK_THREADS) $(CHECK_SEED) $(4)

# Kit cell models for each Vt
$(CELL_MODELS): tests/scan/cell_models.py
	python3 tests/scan/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $@

# The netlist checks take the layout's netlist as it stands and never start the layout, which
# runs on more threads than these checks may take. A missing netlist fails them.

# Unknown outputs after reset
XCHECK_NETLIST ?= $(LAYOUT_DIR)/vxu_placed.v
XCHECK_BENCH := tests/xcheck/vxu_xcheck_tb.sv

xcheck:
	$(call check_sim,$(CHECKS_DIR)/xcheck/rtl,vxu_xcheck_tb,XCHECK PASS,\
	    $(RTL_MODELS) -- $(XCHECK_BENCH) -f $(VXU_FILES))

xcheck_netlist: $(CELL_MODELS)
	$(call check_sim,$(CHECKS_DIR)/xcheck/netlist,vxu_xcheck_tb,XCHECK PASS,\
	    $(NETLIST_MODELS) -- $(XCHECK_BENCH) $(XCHECK_NETLIST))

# The same check on a copy of the RTL whose s_axis_tready register has no reset
XCHECK_BAD := $(CHECKS_DIR)/xcheck/bad

xcheck_bad:
	rm -rf $(XCHECK_BAD)
	mkdir -p $(XCHECK_BAD)
	cp -r rtl $(XCHECK_BAD)/
	patch -s -p1 -d $(XCHECK_BAD) < tests/xcheck/tready_reset_removed.patch
	sed 's|^rtl/|$(XCHECK_BAD)/rtl/|' $(VXU_FILES) > $(XCHECK_BAD)/vxu.f
	! $(call check_sim,$(XCHECK_BAD),vxu_xcheck_tb,XCHECK PASS,\
	    $(RTL_MODELS) -- $(XCHECK_BENCH) -f $(XCHECK_BAD)/vxu.f)
	grep -q "^xcheck: s_axis_tready unknown" $(XCHECK_BAD)/sim.log
	@echo "xcheck_bad: the check failed on s_axis_tready, as it must"

# Scan shift through every chain
# The trace and the simulation both run, and either one failing fails the target.
SCAN_NETLIST ?= $(LAYOUT_DIR)/vxu_placed.v
SCAN_REPORT ?= $(LAYOUT_DIR)/reports/scan_chains.rpt

# $(call scan_shift,WORK_DIR,NETLIST)
scan_shift = rm -f $(1)/scan_chains_pkg.sv $(1)/trace.log && mkdir -p $(1) && \
    trace=0 && \
    { python3 tests/scan/scan_chains.py $(2) $(1)/scan_chains_pkg.sv --report $(SCAN_REPORT) --cells $(CELL_MODELS) \
        | tee $(1)/trace.log || trace=$$?; } && \
    $(call check_sim,$(1),vxu_scan_tb,SCAN PASS,\
        $(NETLIST_MODELS) -- $(1)/scan_chains_pkg.sv tests/scan/vxu_scan_tb.sv $(2)) && \
    exit $$trace

scan_shift: $(CELL_MODELS)
	$(call scan_shift,$(CHECKS_DIR)/scan,$(SCAN_NETLIST))

# The same check on netlist copies with two chains crossed, with one scan enable tied low and with
# one end gate with its scan_en input tied high. That chain still shifts, so only the trace catches it.
# Then on copies with a flop taken off its chain, a flop taken off its clock, and a spare flop whose
# output drives a net or whose clock pin joins the clock. The spares shift nothing, so only the trace
# catches those two.
SCAN_BAD := $(CHECKS_DIR)/scan/bad

scan_shift_bad: $(CELL_MODELS)
	python3 tests/scan/damage_netlist.py $(SCAN_NETLIST) $(SCAN_REPORT) $(SCAN_BAD)/swap/vxu.v --fault swap
	! ( $(call scan_shift,$(SCAN_BAD)/swap,$(SCAN_BAD)/swap/vxu.v) )
	test "$$(grep -o '^scan: chain . FAIL' $(SCAN_BAD)/swap/sim.log | tr -dc 0-9)" = 01
	python3 tests/scan/damage_netlist.py $(SCAN_NETLIST) $(SCAN_REPORT) $(SCAN_BAD)/enable/vxu.v --fault enable
	! ( $(call scan_shift,$(SCAN_BAD)/enable,$(SCAN_BAD)/enable/vxu.v) )
	test "$$(grep -o '^scan: chain . FAIL' $(SCAN_BAD)/enable/sim.log | tr -dc 0-9)" = 3
	python3 tests/scan/damage_netlist.py $(SCAN_NETLIST) $(SCAN_REPORT) $(SCAN_BAD)/gate/vxu.v --fault gate
	! ( $(call scan_shift,$(SCAN_BAD)/gate,$(SCAN_BAD)/gate/vxu.v) )
	test "$$(grep -o '^scan: chain . trace FAIL' $(SCAN_BAD)/gate/trace.log | tr -dc 0-9)" = 5
	python3 tests/scan/damage_netlist.py $(SCAN_NETLIST) $(SCAN_REPORT) $(SCAN_BAD)/unchain/vxu.v --fault unchain \
	    | tee $(SCAN_BAD)/unchain.txt
	! ( $(call scan_shift,$(SCAN_BAD)/unchain,$(SCAN_BAD)/unchain/vxu.v) )
	test "$$(grep -o '^scan: chain . trace FAIL' $(SCAN_BAD)/unchain/trace.log | tr -dc 0-9)" = 2
	grep -qF "chains, not $$(sed -n 's/^damage_netlist: \(.*\) taken off .*/\1/p' $(SCAN_BAD)/unchain.txt)" \
	    $(SCAN_BAD)/unchain/trace.log
	test "$$(grep -o '^scan: chain . FAIL' $(SCAN_BAD)/unchain/sim.log | tr -dc 0-9)" = 2
	python3 tests/scan/damage_netlist.py $(SCAN_NETLIST) $(SCAN_REPORT) $(SCAN_BAD)/clock/vxu.v --fault clock
	! ( $(call scan_shift,$(SCAN_BAD)/clock,$(SCAN_BAD)/clock/vxu.v) )
	test "$$(grep -o '^scan: chain . FAIL' $(SCAN_BAD)/clock/sim.log | tr -dc 0-9)" = 4
	python3 tests/scan/damage_netlist.py $(SCAN_NETLIST) $(SCAN_REPORT) $(SCAN_BAD)/spare_output/vxu.v \
	    --fault spare_output
	! ( $(call scan_shift,$(SCAN_BAD)/spare_output,$(SCAN_BAD)/spare_output/vxu.v) )
	grep -q "^scan: spare FAIL, spare spare_[^ ]*/QN drives net damage_spare_qn" $(SCAN_BAD)/spare_output/trace.log
	python3 tests/scan/damage_netlist.py $(SCAN_NETLIST) $(SCAN_REPORT) $(SCAN_BAD)/spare_clock/vxu.v \
	    --fault spare_clock
	! ( $(call scan_shift,$(SCAN_BAD)/spare_clock,$(SCAN_BAD)/spare_clock/vxu.v) )
	grep -q "^scan: spare FAIL, spare spare_[^ ]*/CLK is on net .*, which no tie cell drives" \
	    $(SCAN_BAD)/spare_clock/trace.log
	@echo "scan_shift_bad: chains 0 and 1 failed on the crossing, chain 3 on the tied enable, chain 5" \
	    "on the end gate tied high, chain 2 on the flop taken off it, chain 4 on the flop without its clock," \
	    "and the trace on the spare driving a net and on the spare on the clock, as they must"

# Scan stitch stage on damaged copies of its input database
# An ordinary flop tied like a spare, an ordinary flop off the clock, a spare flop driving a net and
# a spare flop on the clock must each stop the stage with a message or gaps report that names the
# flop. The input is whichever database the stage reads, taken as it stands.
STITCH_INPUT := $(shell sed -n 's/^set stage_input //p' flow/scan_stitch.tcl)
STITCH_BAD := $(CHECKS_DIR)/stitch

# $(call stitch_bad,FAULT)
stitch_bad = rm -rf $(STITCH_BAD)/$(1) && mkdir -p $(STITCH_BAD)/$(1) && \
    DAMAGE=$(1) DAMAGE_INPUT=$(LAYOUT_DIR)/$(STITCH_INPUT).odb DAMAGE_OUTPUT=$(STITCH_BAD)/$(1)/$(STITCH_INPUT).odb \
        $(PNR) -no_init -threads $(CHECK_THREADS) -exit tests/scan/damage_database.tcl > $(STITCH_BAD)/$(1)/damage.log 2>&1 && \
    expected=$$(sed -n 's/^damage_database: expect //p' $(STITCH_BAD)/$(1)/damage.log) && test -n "$$expected" && \
    ! LAYOUT_DIR=$(STITCH_BAD)/$(1) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_TOOL_OPTIONS=$(PNR_OPTIONS) \
        $(PNR) -no_init -threads $(CHECK_THREADS) -exit flow/scan_stitch.tcl > $(STITCH_BAD)/$(1)/stitch.log 2>&1 && \
    found=$$(grep -h -o -F "$$expected" $(STITCH_BAD)/$(1)/stitch.log $(STITCH_BAD)/$(1)/reports/scan_stitch.gaps.rpt \
        | sort -u) && test -n "$$found" && echo "$(1): the stage stopped on '$$found'"

test_scan_stitch:
	$(call stitch_bad,tied)
	$(call stitch_bad,clock)
	$(call stitch_bad,spare_output)
	$(call stitch_bad,spare_clock)
	@echo "test_scan_stitch: the stage stopped on every damaged copy of $(STITCH_INPUT), as it must"
