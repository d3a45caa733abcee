# Tool commands for the Makefile

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Options that only laypnr has, added to the layout stages' plain commands
PNR_OPTIONS := tools/layout_options.tcl

# The layout tool's timer with a gate's inputs timed one by one, as sign-off times them
PNR_TIMER_ONE_BY_ONE := tools/timer_inputs_one_by_one.tcl

SYNTH_THREADS := 8
EQUIV_THREADS := 8
EQUIV_WALL_S := 3600

SYNTH_VERSION := $(shell $(SYNTH) --version)
PNR_VERSION := $(shell $(PNR) -version)
SIM_VERSION := $(shell $(SIM) --version)
EQUIV_VERSION := $(shell $(EQUIV) --version)

# Synthesis of one level
# $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR,PARAMETERS)
synthesize = mkdir -p $(4) && $(SYNTH) --run-record $(4)/run.json tools/synth.tcl $(1) $(2) $(3) $(4) $(SYNTH_THREADS) $(5) > $(4)/synth.log 2>&1

# Equivalence of a netlist with the RTL
# $(call prove_equal,TOP,FILE_LIST,NETLIST,STAGES,WORK_DIR,PARAMETERS)
prove_equal = tools/equiv.sh $(1) $(2) $(3) $(4) $(5) $(EQUIV_THREADS) $(EQUIV_WALL_S) $(6)
