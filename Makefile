DESIGN_JSON ?= design.json
FUNC_SDC ?= constraints/func.sdc
BUILD ?= build/lze_engine
SIGNOFF_CONFIG ?= signoff/lze_engine.toml

include flow/config.mk
include tools/flow.mk
include tools/sim.mk

export BUILD FUNC_SDC DESIGN_JSON
PYTHON ?= python3
STAMP = $(PYTHON) scripts/stamp.py
RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)

SYNTH_DIR = $(BUILD)/synth
export SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v
FLOORPLAN = $(BUILD)/2_floorplan
SCAN = $(BUILD)/3_1_scan
GLOBAL = $(BUILD)/3_2_global
PLACED = $(BUILD)/3_3_place
CTS = $(BUILD)/4_cts
GRT = $(BUILD)/5_1_grt
ROUTED = $(BUILD)/5_2_route
RESULTS = $(BUILD)/results
FLOW_COMMON = flow/config.mk flow/common.tcl flow/checks.tcl $(FUNC_SDC)

# settings given on the command line count as inputs too
SETTINGS = $(shell sed -n 's/^export \([A-Z_]*\) .*/\1/p' flow/config.mk)
SETTING_WORDS = $(foreach name,$(SETTINGS),'var:$(name)=$($(name))')

.PHONY: all ci signoff model-test signoff-function synth floorplan scan global place early equivalence picture \
  check-floorplan test-check-floorplan test-flow-checks scan-sim test-scan-sim xcheck test-xcheck vt-share test-vt-share \
  clock-report test-clock-report congestion-picture clean-flow FORCE
.DELETE_ON_ERROR:

all: place

# steps in order, stopping at the first failure
# the flow runs alone on FLOW_THREADS, then the functional sign-off runs beside the later steps, each side on THREADS
ci:
	@mkdir -p $(BUILD)
	@$(PYTHON) scripts/run_steps.py --beside signoff-function $(BUILD)/ci_summary.txt \
	  model "$(MAKE) --no-print-directory model-test" \
	  global "$(MAKE) --no-print-directory global" \
	  flow-checks "$(MAKE) --no-print-directory test-flow-checks" \
	  signoff-function "$(MAKE) --no-print-directory signoff-function" \
	  floorplan-check "$(MAKE) --no-print-directory check-floorplan test-check-floorplan" \
	  own-checks "$(MAKE) --no-print-directory scan-sim test-scan-sim xcheck test-xcheck vt-share test-vt-share test-banned-check \
	    test-clock-report test-handoff" \
	  equivalence "$(MAKE) --no-print-directory equivalence" \
	  early "$(MAKE) --no-print-directory early"

model-test:
	$(PYTHON) model/test_model.py

# a partial or open verdict passes, since --only leaves checks out
signoff_verdict = tail -1 $(1) | grep -q '^SIGNOFF \($(2)\)' || { grep "^ *fail\|^SIGNOFF" $(1); exit 1; }
FUNCTION_CHECKS = lock,design,bench,coverage,mutants
signoff-function:
	@mkdir -p $(BUILD)
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(BUILD)/signoff_function \
	  > $(BUILD)/signoff_function.log 2>&1 || { tail -30 $(BUILD)/signoff_function.log; exit 1; }
	@$(call signoff_verdict,$(BUILD)/signoff_function.log,PARTIAL\|OPEN)
	@tail -1 $(BUILD)/signoff_function.log

# synthesis
synth: $(SYNTH_NETLIST)
$(SYNTH_DIR)/inputs.sha: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files in $(DESIGN_JSON)"; exit 1; }
	@$(STAMP) $@ $(DESIGN_JSON) $(RTL_FILES) $(FUNC_SDC) $(SYNTH_TOOL_FILES)
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@rm -rf $(SYNTH_DIR)/stages
	/usr/bin/time -a -o $(BUILD)/stage_times.txt -f "synthesis %e s %M kB" $(call run_synth,$(SYNTH_DIR),$(FUNC_SDC),$(RTL_FILES)) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@tail -1 $(BUILD)/stage_times.txt

# floorplan: outline, macros, pins, taps, grid, scan flops
floorplan: $(FLOORPLAN).odb
$(FLOORPLAN).sha: $(SYNTH_NETLIST) FORCE
	@$(STAMP) $@ $(SYNTH_NETLIST) $(FLOW_COMMON) $(SETTING_WORDS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
	  flow/pdn.tcl flow/scan_swap.tcl flow/regions.tcl tools/flow.mk
$(FLOORPLAN).odb: $(FLOORPLAN).sha
	/usr/bin/time -a -o $(BUILD)/stage_times.txt -f "floorplan %e s %M kB" $(call run_pnr,flow/floorplan.tcl,$(FLOORPLAN).log) > /dev/null
	@tail -1 $(BUILD)/stage_times.txt

# first placement and scan stitching by location
scan: $(SCAN).odb
$(SCAN).sha: $(FLOORPLAN).odb FORCE
	@$(STAMP) $@ $(FLOORPLAN).odb $(FLOW_COMMON) $(SETTING_WORDS) flow/scan_stitch.tcl tools/flow.mk
$(SCAN).odb: $(SCAN).sha
	/usr/bin/time -a -o $(BUILD)/stage_times.txt -f "scan %e s %M kB" $(call run_pnr,flow/scan_stitch.tcl,$(SCAN).log) > /dev/null
	@tail -1 $(BUILD)/stage_times.txt

# timing-driven global placement, design repair and the netlist that CI checks
global: $(GLOBAL).odb
$(GLOBAL).sha: $(SCAN).odb FORCE
	@$(STAMP) $@ $(SCAN).odb $(FLOW_COMMON) $(SETTING_WORDS) flow/global_place.tcl tools/flow.mk
$(GLOBAL).odb: $(GLOBAL).sha
	/usr/bin/time -a -o $(BUILD)/stage_times.txt -f "global placement %e s %M kB" $(call run_pnr,flow/global_place.tcl,$(GLOBAL).log) > /dev/null
	@tail -1 $(BUILD)/stage_times.txt

# detailed placement, placed netlist and timing
place: $(PLACED).odb
$(PLACED).sha: $(GLOBAL).odb FORCE
	@$(STAMP) $@ $(GLOBAL).odb $(FLOW_COMMON) $(SETTING_WORDS) flow/detail_place.tcl tools/flow.mk
$(PLACED).odb: $(PLACED).sha
	/usr/bin/time -a -o $(BUILD)/stage_times.txt -f "detailed placement %e s %M kB" $(call run_pnr,flow/detail_place.tcl,$(PLACED).log) > /dev/null
	@tail -1 $(BUILD)/stage_times.txt
	@cat $(BUILD)/reports/place_timing.rpt

# clock trees, then setup and hold repair at the slow and fast corners
cts: $(CTS).odb
$(CTS).sha: $(PLACED).odb FORCE
	@$(STAMP) $@ $(PLACED).odb $(FLOW_COMMON) $(SETTING_WORDS) flow/cts.tcl tools/flow.mk
$(CTS).odb: $(CTS).sha
	/usr/bin/time -a -o $(BUILD)/stage_times.txt -f "clock tree %e s %M kB" $(call run_pnr,flow/cts.tcl,$(CTS).log) > /dev/null
	@tail -1 $(BUILD)/stage_times.txt
	@cat $(BUILD)/reports/4_cts_timing.rpt

# global route and repair on its wires
grt: $(GRT).odb
$(GRT).sha: $(CTS).odb FORCE
	@$(STAMP) $@ $(CTS).odb $(FLOW_COMMON) $(SETTING_WORDS) flow/global_route.tcl tools/flow.mk
$(GRT).odb: $(GRT).sha
	/usr/bin/time -a -o $(BUILD)/stage_times.txt -f "global route %e s %M kB" $(call run_pnr,flow/global_route.tcl,$(GRT).log) > /dev/null
	@tail -1 $(BUILD)/stage_times.txt
	@cat $(BUILD)/reports/5_1_grt_timing.rpt

# detailed route and fill
route: $(ROUTED).odb
$(ROUTED).sha: $(GRT).odb FORCE
	@$(STAMP) $@ $(GRT).odb $(FLOW_COMMON) $(SETTING_WORDS) flow/detail_route.tcl tools/flow.mk
$(ROUTED).odb: $(ROUTED).sha
	/usr/bin/time -a -o $(BUILD)/stage_times.txt -f "detailed route %e s %M kB" $(call run_pnr,flow/detail_route.tcl,$(ROUTED).log) > /dev/null
	@tail -1 $(BUILD)/stage_times.txt

# final database, netlist, extracted timing and the merged GDS
final: $(RESULTS)/final.gds
$(RESULTS)/final.sha: $(ROUTED).odb FORCE
	@$(STAMP) $@ $(ROUTED).odb $(FLOW_COMMON) $(SETTING_WORDS) flow/final.tcl tools/flow.mk
$(RESULTS)/final.odb: $(RESULTS)/final.sha
	/usr/bin/time -a -o $(BUILD)/stage_times.txt -f "final %e s %M kB" $(call run_pnr,flow/final.tcl,$(RESULTS)/final.log) > /dev/null
	@tail -1 $(BUILD)/stage_times.txt
	@cat $(BUILD)/reports/6_final_timing.rpt
$(RESULTS)/final.gds: $(RESULTS)/final.odb scripts/merge_gds.py
	/usr/bin/time -a -o $(BUILD)/stage_times.txt -f "gds merge %e s %M kB" $(PYTHON_EXE) scripts/merge_gds.py \
	  --def $(RESULTS)/final.def --out $@ > $(RESULTS)/merge_gds.log 2>&1 || { tail -20 $(RESULTS)/merge_gds.log; exit 1; }
	@tail -1 $(BUILD)/stage_times.txt

# checks of the layout, by default on the global placement that CI ends with, where cells in the halos are not judged
FLOORPLAN_DEF ?= $(GLOBAL).def
check-floorplan: $(FLOORPLAN_DEF:.def=.odb)
	$(PYTHON) scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --config flow/config.mk --netlist $(SYNTH_NETLIST) \
	  $(if $(filter $(GLOBAL).def,$(FLOORPLAN_DEF)),--global-placement) > $(BUILD)/reports/check_floorplan.txt || \
	  { grep "^FAIL\|^check_floorplan" $(BUILD)/reports/check_floorplan.txt; exit 1; }
	@grep "not judged" $(BUILD)/reports/check_floorplan.txt || true
	@tail -1 $(BUILD)/reports/check_floorplan.txt

# the check must fail on a bad floorplan, with each expected failure named, as a placed and as a global placement
BAD_FLOORPLAN = tests/cases/bad_floorplan
test-check-floorplan:
	@mkdir -p $(BUILD)
	@for mode in placed global; do \
	  report=$(BUILD)/bad_floorplan_$$mode.txt; \
	  $(PYTHON) scripts/check_floorplan.py --def $(BAD_FLOORPLAN)/placed.def --config $(BAD_FLOORPLAN)/config.mk \
	    --netlist $(BAD_FLOORPLAN)/synth.v $$([ $$mode = global ] && echo --global-placement) > $$report 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "bad floorplan, $$mode: exit $$status, not 1"; cat $$report; exit 1; fi; \
	  for expected in $(BAD_FLOORPLAN)/expected.txt $(BAD_FLOORPLAN)/expected_$$mode.txt; do \
	    while read -r line; do grep -qF "$$line" $$report || \
	      { echo "bad floorplan, $$mode: missing '$$line'"; exit 1; }; done < $$expected || exit 1; \
	  done; \
	  echo "bad floorplan, $$mode: failed as expected ($$(grep -c '^FAIL' $$report) failures)"; \
	done

# each flow check must stop its case, and the clean constraints must pass
FLOW_CASES = tests/cases/flow_checks
flow_case = CASE_DIR=$(FLOW_CASES)/$(1) CASE_CHECK=$(2) CASE_SDC=$(3) CASE_TOP=small BUILD=$(BUILD)/flow_checks \
  $(call run_pnr,scripts/flow_check_case.tcl,$(BUILD)/flow_checks/$(1)-$(2)$(if $(3),-$(basename $(3))).log) > /dev/null 2>&1
expect_failure = if $(call flow_case,$(1),$(2),$(3)); then echo "$(1) $(2) $(3): passed, should fail"; exit 1; fi; \
  grep -qF "$(4)" $(BUILD)/flow_checks/$(1)-$(2)$(if $(3),-$(basename $(3))).log || \
    { echo "$(1) $(2) $(3): no '$(4)'"; tail -5 $(BUILD)/flow_checks/$(1)-$(2)$(if $(3),-$(basename $(3))).log; exit 1; }; \
  echo "flow check $(2) on $(1) $(3): failed as expected"
test-flow-checks:
	@mkdir -p $(BUILD)/flow_checks
	@$(call flow_case,timing,endpoints,good.sdc) || { echo "timing good.sdc: failed, should pass"; exit 1; }
	@$(call expect_failure,timing,sdc,missing.sdc,4 constraints match nothing)
	@$(call expect_failure,timing,endpoints,unconstrained.sdc,unconstrained endpoints)
	@$(call expect_failure,macros,macros,,u_overlap: overlaps u_legal)
	@grep -qF "u_off_grid: off the manufacturing grid" $(BUILD)/flow_checks/macros-macros.log
	@grep -qF "u_outside: outside the core" $(BUILD)/flow_checks/macros-macros.log
	@$(call expect_failure,supply_pin,supply,,u_inv/VSS is on no net)
	@$(call expect_failure,supply_grid,supply,,Check connectivity failed on VDD)

# shift every chain of a stitched netlist on its own clock, the others stopped
SCAN_NETLIST ?= $(GLOBAL).v
SCAN_CHAINS ?= $(BUILD)/reports/scan_chains.txt
SCAN_INPUTS = $(if $(filter $(GLOBAL).v,$(SCAN_NETLIST)),$(GLOBAL).odb)
SCAN_WORK ?= $(BUILD)/scan_sim
scan-sim: $(SCAN_INPUTS)
	@mkdir -p $(SCAN_WORK)
	@$(PYTHON) scripts/scan_sim.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(SCAN_WORK) \
	  --simulate "$(run_sim)" > $(SCAN_WORK)/scan_sim.log 2>&1 || \
	  { grep "^FAIL" $(SCAN_WORK)/scan_sim.log | head -20; tail -1 $(SCAN_WORK)/scan_sim.log; exit 1; }
	@tail -1 $(SCAN_WORK)/scan_sim.log

# the scan check must fail on a copy with one chain cut, one a flop short and one on two clocks
BAD_SCAN = $(BUILD)/scan_sim_bad
test-scan-sim: $(SCAN_INPUTS)
	@mkdir -p $(BAD_SCAN)
	@$(PYTHON) tests/break_scan_chain.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --cut 5 --bypass 22 --mix 23 --intact 0 \
	  --out $(BAD_SCAN)/broken.v --expected $(BAD_SCAN)/expected.txt
	@$(PYTHON) scripts/scan_sim.py $(BAD_SCAN)/broken.v --chains $(SCAN_CHAINS) --work $(BAD_SCAN) \
	  --simulate "$(run_sim)" > $(BAD_SCAN)/scan_sim.log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "broken chains: exit $$status, not 1"; tail -5 $(BAD_SCAN)/scan_sim.log; exit 1; fi; \
	  while read -r line; do grep -qF "$$line" $(BAD_SCAN)/scan_sim.log || \
	    { echo "broken chains: missing '$$line'"; exit 1; }; done < $(BAD_SCAN)/expected.txt; \
	  echo "broken chains: failed as expected ($$(grep -c '^FAIL' $(BAD_SCAN)/scan_sim.log) failures)"

# four-state simulation of the RTL: no control output unknown after the three resets
xcheck:
	@mkdir -p $(BUILD)/xcheck
	@$(PYTHON) scripts/xcheck.py --design $(DESIGN_JSON) --work $(BUILD)/xcheck --simulate "$(run_sim)" \
	  > $(BUILD)/xcheck/xcheck.log 2>&1 || { grep "^FAIL" $(BUILD)/xcheck/xcheck.log; tail -1 $(BUILD)/xcheck/xcheck.log; exit 1; }
	@tail -1 $(BUILD)/xcheck/xcheck.log

# the reset check must fail on a copy of byte_out whose byte_keep reset is removed
BAD_XCHECK = $(BUILD)/xcheck_bad
test-xcheck:
	@mkdir -p $(BAD_XCHECK)
	@sed "/beat_keep <= '0;/d" rtl/byte_out.sv > $(BAD_XCHECK)/byte_out.sv
	@test "$$(diff rtl/byte_out.sv $(BAD_XCHECK)/byte_out.sv | grep -c '^<')" = 1 || \
	  { echo "byte_out.sv: not exactly one reset line of beat_keep to remove"; exit 1; }
	@$(PYTHON) scripts/xcheck.py --design $(DESIGN_JSON) --work $(BAD_XCHECK) --simulate "$(run_sim)" \
	  --replace rtl/byte_out.sv=$(BAD_XCHECK)/byte_out.sv > $(BAD_XCHECK)/xcheck.log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "byte_keep reset removed: exit $$status, not 1"; tail -5 $(BAD_XCHECK)/xcheck.log; exit 1; fi; \
	  grep -q "^FAIL byte_keep: unknown" $(BAD_XCHECK)/xcheck.log || \
	    { echo "byte_keep reset removed: no unknown byte_keep"; tail -5 $(BAD_XCHECK)/xcheck.log; exit 1; }; \
	  echo "byte_keep reset removed: failed as expected ($$(grep '^FAIL byte_keep' $(BAD_XCHECK)/xcheck.log))"

# share of SLVT cells, on the final netlist where it exists, else that of global placement
VT_NETLIST ?= $(if $(wildcard $(RESULTS)/final.v),$(RESULTS)/final.v,$(GLOBAL).v)
vt-share:
	@$(PYTHON) scripts/vt_share.py $(VT_NETLIST)

# the share check must fail on a netlist with three SLVT cells of four
test-vt-share:
	@$(PYTHON) scripts/vt_share.py tests/cases/vt_share/too_many_slvt.v > $(BUILD)/vt_share_bad.txt; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "too many SLVT: exit $$status, not 1"; cat $(BUILD)/vt_share_bad.txt; exit 1; fi; \
	  grep -q "^FAIL vt_share: SLVT 75.0% of cells" $(BUILD)/vt_share_bad.txt || { cat $(BUILD)/vt_share_bad.txt; exit 1; }; \
	  echo "too many SLVT: failed as expected"

# utilization placed and routed, and clock sinks, insertion delay and skew of the routed design at SS and FF
CLOCK_LATENCY_MAX = 300
# the plan's skew target; the tree is built tighter (CTS_MAX_SKEW in flow/config.mk)
CLOCK_SKEW_MAX = 30
CLOCK_WORK ?= $(BUILD)/clock_report
CLOCK_UTIL_MAX ?= $(UTIL_PLACED_MAX)
clock_report = $(PYTHON) scripts/clock_report.py --core-margin $(CORE_MARGIN) --util-max $(CLOCK_UTIL_MAX) \
  --skew-max $(CLOCK_SKEW_MAX) --latency-max $(CLOCK_LATENCY_MAX)
CLOCK_PLACED ?= $(PLACED).def
CLOCK_RESULTS ?= $(RESULTS)
clock-report:
	@mkdir -p $(CLOCK_WORK)
	@$(clock_report) --placed $(CLOCK_PLACED) --routed $(CLOCK_RESULTS)/final.def --netlist $(CLOCK_RESULTS)/final.v \
	  --spef $(CLOCK_RESULTS)/final.spef --sdc $(FUNC_SDC) --work $(CLOCK_WORK) > $(CLOCK_WORK)/clock_report.txt 2>&1; \
	  status=$$?; cat $(CLOCK_WORK)/clock_report.txt; exit $$status

# the clock check must fail on a clock that reaches no register and on a report cut short, with nothing else
CLOCK_CASES = tests/cases/clock_report
BAD_CLOCK_REPORT ?= $(BUILD)/clock_report_bad
clock_case = $(clock_report) --placed $(CLOCK_CASES)/layout.def --routed $(CLOCK_CASES)/layout.def \
  --work $(BAD_CLOCK_REPORT)/$(1) $(2) > $(BAD_CLOCK_REPORT)/$(1).txt 2>&1; status=$$?; \
  if [ $$status -ne 1 ]; then echo "$(1): exit $$status, not 1"; cat $(BAD_CLOCK_REPORT)/$(1).txt; exit 1; fi; \
  while read -r line; do grep -qF "$$line" $(BAD_CLOCK_REPORT)/$(1).txt || \
    { echo "$(1): missing '$$line'"; exit 1; }; done < $(CLOCK_CASES)/$(1).expected; \
  test $$(grep -c '^FAIL' $(BAD_CLOCK_REPORT)/$(1).txt) -eq $$(grep -c . $(CLOCK_CASES)/$(1).expected) || \
    { echo "$(1): failures beyond the expected ones"; grep '^FAIL' $(BAD_CLOCK_REPORT)/$(1).txt; exit 1; }; \
  echo "clock report on $(1): failed as expected"
test-clock-report:
	@mkdir -p $(BAD_CLOCK_REPORT)
	@$(call clock_case,no_sink,--netlist $(CLOCK_CASES)/no_sink.v --spef $(CLOCK_CASES)/no_sink.spef \
	  --sdc $(CLOCK_CASES)/no_sink.sdc)
	@$(call clock_case,cut_short,--log SS=$(CLOCK_CASES)/cut_short_SS.log --log FF=$(CLOCK_CASES)/complete_FF.log)

equivalence: $(GLOBAL).odb
	$(call run_equiv,$(GLOBAL).v,$(BUILD)/equivalence)

picture: doc/images/placed.png
doc/images/placed.png: $(PLACED).odb scripts/picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PLACED).def PICTURE=$@ \
	  openroad -no_splash -exit scripts/picture.tcl > $(BUILD)/picture.log 2>&1

# routed picture, signal layers shown
routed-picture: doc/images/routed.png
doc/images/routed.png: $(RESULTS)/final.odb scripts/picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(RESULTS)/final.def PICTURE=$@ \
	  HIDDEN_LAYERS="M1 M8 M9" openroad -no_splash -exit scripts/picture.tcl > $(BUILD)/routed_picture.log 2>&1

# the open global router's heat map of the clock-tree layout, with the flow's layers and adjustments
CONGESTION_WORK ?= $(BUILD)/congestion
congestion-picture: doc/images/congestion.png
doc/images/congestion.png: $(CTS).odb scripts/congestion.tcl flow/config.mk
	mkdir -p doc/images $(CONGESTION_WORK)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(CTS).def PICTURE=$@ CONGESTION_REPORT=$(CONGESTION_WORK)/congestion.rpt \
	  openroad -no_splash -exit scripts/congestion.tcl > $(CONGESTION_WORK)/congestion.log 2>&1 || \
	  { tail -20 $(CONGESTION_WORK)/congestion.log; exit 1; }
	@sed -n '/Final congestion report/,/Global routing runtime/p' $(CONGESTION_WORK)/congestion.log | grep . || \
	  { echo "no congestion report in $(CONGESTION_WORK)/congestion.log"; exit 1; }

early: $(GLOBAL).odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/signoff_early --early $(GLOBAL).def \
	  > $(BUILD)/signoff_early.log 2>&1 || { tail -30 $(BUILD)/signoff_early.log; exit 1; }
	@$(call signoff_verdict,$(BUILD)/signoff_early.log,PARTIAL)
	@tail -1 $(BUILD)/signoff_early.log

# the whole sign-off of the final and ECO databases, the project's own checks and the hand-off views
# SIGNOFF_FLAGS=--record renews runs/signoff.csv
ECO_SIGNOFF_CONFIG = signoff/lze_engine_eco.toml
# an open verdict passes the step, since every item that fails then stands in tb/pending
signoff_whole = signoff run $(1) -j $(THREADS) $(SIGNOFF_FLAGS) > $(2) 2>&1; tail -1 $(2); tail -1 $(2) | grep -q '^SIGNOFF \(PASS\|OPEN\)'
signoff: $(RESULTS)/final.gds
	@mkdir -p $(ECO_BUILD)
	@$(PYTHON) scripts/run_steps.py --keep-going $(BUILD)/signoff_summary.txt \
	  sign-off "$(call signoff_whole,$(SIGNOFF_CONFIG),$(BUILD)/signoff.log)" \
	  scan-sim "$(MAKE) --no-print-directory scan-sim test-scan-sim SCAN_NETLIST=$(RESULTS)/final.v" \
	  floorplan-check "$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DEF=$(PLACED).def" \
	  own-checks "$(MAKE) --no-print-directory xcheck test-xcheck vt-share test-vt-share test-banned-check" \
	  clock-report "$(MAKE) --no-print-directory clock-report" \
	  eco-sign-off "$(MAKE) --no-print-directory eco && $(call signoff_whole,$(ECO_SIGNOFF_CONFIG),$(ECO_BUILD)/signoff.log)" \
	  eco-checks "$(MAKE) --no-print-directory eco-checks" \
	  handoff "$(MAKE) --no-print-directory handoff test-handoff"

clean-flow:
	rm -rf $(BUILD)/2_* $(BUILD)/3_* $(BUILD)/reports

include eco/eco.mk
include eco/frozen.mk
include flow/handoff.mk
