SYNTH_TOOL = gatesyn
PNR_TOOL = laypnr
EQUIV_TOOL = eqcheck
THREADS ?= 4
# synthesis and layout repeat exactly only at a fixed thread count
FLOW_THREADS = 8

# synthesis: $(call run_synth,OUT_DIR,SDC,FILES)
run_synth = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(FLOW_THREADS) $(DESIGN) $(3)

# place and route: $(call run_pnr,SCRIPT,LOG)
run_pnr = $(PNR_TOOL) -threads $(FLOW_THREADS) -no_splash -exit -log $(2) $(1)

# equivalence: $(call run_equiv,NETLIST,WORK_DIR)
run_equiv = tools/eqcheck.sh $(1) $(2) $(THREADS)

SYNTH_TOOL_FILES = tools/synth.tcl tools/flow.mk
EQUIV_TOOL_FILES = tools/eqcheck.sh tools/eqcheck_job.yaml tools/flow.mk

# settings of the ECO's repair steps
export REPAIR_SETTINGS = tools/repair_settings.tcl
