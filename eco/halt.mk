# Halt on overflow (release 1.2)
# The base RTL and testbench stay as they are. The change is applied to copies in build/vxu_halt,
# which the level vxu_halt synthesizes, simulates and proves.

HALT_DIR := build/vxu_halt
HALT_RTL_PATCH := eco/halt_rtl.patch
HALT_TB_PATCH := eco/halt_tb.patch
HALT_FILES := $(HALT_DIR)/rtl/vxu.f

.PHONY: halt_rtl halt_synth halt_equivalence halt_size test_apply_patch test_cone_diff

halt_rtl: $(HALT_DIR)/rtl.applied $(HALT_DIR)/tb.applied

# Patched copies
$(HALT_DIR)/rtl.sha256: FORCE
	@$(STAMP) $@ $(sort $(wildcard rtl/*)) $(HALT_RTL_PATCH) scripts/apply_patch.sh

$(HALT_DIR)/rtl.applied: $(HALT_DIR)/rtl.sha256
	scripts/apply_patch.sh rtl $(HALT_RTL_PATCH) $(HALT_DIR)
	touch $@

# The testbench change may not exist yet, and then the copy is plain.
$(HALT_DIR)/tb.sha256: FORCE
	@$(STAMP) $@ $(sort $(wildcard tb/*)) $(wildcard $(HALT_TB_PATCH)) scripts/apply_patch.sh

$(HALT_DIR)/tb.applied: $(HALT_DIR)/tb.sha256
	if [ -e $(HALT_TB_PATCH) ]; then \
	    scripts/apply_patch.sh tb $(HALT_TB_PATCH) $(HALT_DIR); \
	else \
	    rm -rf $(HALT_DIR)/tb && mkdir -p $(HALT_DIR) && cp -r tb $(HALT_DIR)/tb; \
	fi
	touch $@

# Synthesis, with the script and constraints of the base
HALT_SYNTH_DIR := $(HALT_DIR)/synth
HALT_SYNTH_RUN = $(call synthesize,vxu,$(HALT_FILES),constraints/vxu_func.sdc,$(HALT_SYNTH_DIR),$(VXU_PARAMETERS))

halt_synth: $(HALT_SYNTH_DIR)/vxu.v $(HALT_SYNTH_DIR)/vxu.sdc

$(HALT_SYNTH_DIR)/inputs.sha256: $(HALT_DIR)/rtl.applied FORCE
	@$(STAMP) $@ --list $(HALT_FILES) constraints/vxu_func.sdc tools/synth.tcl $(PLATFORM_FILES) \
	    --text "$(SYNTH_VERSION)" --text "$(HALT_SYNTH_RUN)"

$(HALT_SYNTH_DIR)/vxu.v $(HALT_SYNTH_DIR)/vxu.sdc &: $(HALT_SYNTH_DIR)/inputs.sha256
	rm -rf $(HALT_SYNTH_DIR)/stages
	$(HALT_SYNTH_RUN)
	cp constraints/vxu_func.sdc $(HALT_SYNTH_DIR)/vxu.sdc
	cat $(HALT_SYNTH_DIR)/summary.txt

# Equivalence of the patched netlist with the patched RTL
HALT_EQUIV_DIR := $(HALT_DIR)/equivalence
HALT_EQUIV_NETLIST ?= $(HALT_SYNTH_DIR)/vxu.v
HALT_EQUIV_STAGES ?= $(HALT_SYNTH_DIR)/stages
HALT_EQUIV_RUN = $(call prove_equal,vxu,$(HALT_FILES),$(HALT_EQUIV_NETLIST),$(HALT_EQUIV_STAGES),$(HALT_EQUIV_DIR),$(VXU_PARAMETERS))

halt_equivalence: $(HALT_EQUIV_DIR)/passed

$(HALT_EQUIV_DIR)/inputs.sha256: $(HALT_EQUIV_NETLIST) $(HALT_DIR)/rtl.applied FORCE
	@$(STAMP) $@ --list $(HALT_FILES) $(HALT_EQUIV_NETLIST) tools/equiv.sh scripts/drop_ports.py $(SS_LIBS) $(SRAM_LIBS) \
	    --text "$(EQUIV_VERSION)" --text "$(SYNTH_VERSION)" --text "$(HALT_EQUIV_RUN)"

$(HALT_EQUIV_DIR)/passed: $(HALT_EQUIV_DIR)/inputs.sha256
	rm -f $@
	$(HALT_EQUIV_RUN)
	touch $@

# The patch step on bad patches
test_apply_patch:
	tests/test_apply_patch.sh

# Size of the change: added registers, registers whose function changed, and the cells of changed
# fan-in cones. With the mode bit held at its reset value (QN high), no register may change.
halt_size: $(SYNTH_DIR)/vxu.v $(HALT_SYNTH_DIR)/vxu.v
	python3 scripts/cone_diff.py $(SYNTH_DIR)/vxu.v $(HALT_SYNTH_DIR)/vxu.v --function --list > $(HALT_DIR)/size.txt
	python3 scripts/cone_diff.py $(SYNTH_DIR)/vxu.v $(HALT_SYNTH_DIR)/vxu.v --function \
	    --tie u_ring.u_cdc.halt_on_overflow.QN=1 > $(HALT_DIR)/size_mode_off.txt
	grep -v '^    ' $(HALT_DIR)/size.txt
	grep '^registers whose inputs differ in function' $(HALT_DIR)/size_mode_off.txt
	grep -q '^registers whose inputs differ in function .*: 0$$' $(HALT_DIR)/size_mode_off.txt

# The size script on small netlists and on bad ones, with the libraries of their cells
test_cone_diff:
	tests/test_cone_diff.sh $(foreach lib,$(SS_LIBS),$(if $(or $(findstring SEQ_LVT,$(lib)),$(findstring _RVT_,$(lib))),$(lib)))
