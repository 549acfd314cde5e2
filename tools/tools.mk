# tools of the flow and their command lines

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

THREADS ?= 4

# abc hangs where TMPDIR is long
export TMPDIR := /tmp

# synthesis: $(call synthesize,FILE_LIST,SDC,LIB_DIR,OUT_DIR)
synthesize = $(SYNTH) tools/synth.tcl files=$(1) sdc=$(2) lib=$(3) out=$(4) threads=$(THREADS) lanes=$(LANES)

# place and route: OpenROAD's command line, $(PNR_RUN) SCRIPT
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(THREADS)

# simulation: $(call simulate,FILE_LIST,CELL_MODELS,TOP,PLUSARGS), four-state, cell delays off
SIM_RUN = $(SIM) sim
simulate = $(SIM_RUN) -f $(1) $(foreach model,$(2),-v $(model)) -nospecify --top $(3) $(4)

# equivalence of a netlist with the RTL: $(call prove_equal,WORK_DIR,FILE_LIST,NETLIST,STAGES_DIR,LIBS),
# and of the layout's netlist through the synthesized one:
# $(call prove_layout_equal,WORK_DIR,FILE_LIST,SYNTH_NETLIST,STAGES_DIR,LAYOUT_NETLIST,LIBS)
EQUIV_BUDGET ?= 600
EQUIV_RUN = THREADS=$(THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET) bash tools/equiv.sh
prove_equal = $(EQUIV_RUN) $(1) $(2) $(3) $(4) $(LANES) $(5)
prove_layout_equal = $(EQUIV_RUN) --layout $(5) $(1) $(2) $(3) $(4) $(LANES) $(6)

# versions, for the content hashes of the stages
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null)

# synthesis with some modules kept whole, for the area breakdown: $(call synthesize_kept,...,MODULES)
synthesize_kept = $(call synthesize,$(1),$(2),$(3),$(4)) keep=$(5)

# the ECO's small module: $(call synthesize_delta,VERILOG,TOP,SDC,LIB_DIR,OUT_DIR)
synthesize_delta = $(SYNTH) tools/synth_delta.tcl file=$(1) top=$(2) sdc=$(3) lib=$(4) out=$(5) threads=$(THREADS)
