DESIGN_JSON ?= design.json
FUNC_SDC ?= constraints/func.sdc
BUILD ?= build/lze_engine
SIGNOFF_CONFIG ?= signoff/lze_engine.toml

include flow/config.mk
include tools/flow.mk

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
FLOW_COMMON = flow/config.mk flow/common.tcl flow/checks.tcl $(FUNC_SDC)

# settings given on the command line count as inputs too
SETTINGS = $(shell sed -n 's/^export \([A-Z_]*\) .*/\1/p' flow/config.mk)
SETTING_WORDS = $(foreach name,$(SETTINGS),'var:$(name)=$($(name))')

.PHONY: all ci model-test signoff-function synth floorplan scan global place early eqcheck picture \
  check-floorplan test-check-floorplan test-flow-checks clean-flow FORCE
.DELETE_ON_ERROR:

all: place

# steps in order, stopping at the first failure
ci:
	@mkdir -p $(BUILD)
	@$(PYTHON) scripts/run_steps.py $(BUILD)/ci_summary.txt \
	  model "$(MAKE) --no-print-directory model-test" \
	  signoff-function "$(MAKE) --no-print-directory signoff-function" \
	  place "$(MAKE) --no-print-directory place" \
	  flow-checks "$(MAKE) --no-print-directory test-flow-checks" \
	  floorplan-check "$(MAKE) --no-print-directory check-floorplan test-check-floorplan" \
	  eqcheck "$(MAKE) --no-print-directory eqcheck" \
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

# timing-driven global placement and design repair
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

# checks of the layout
check-floorplan: $(PLACED).odb
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED).def --config flow/config.mk --netlist $(SYNTH_NETLIST) \
	  > $(BUILD)/reports/check_floorplan.txt || { grep "^FAIL\|^check_floorplan" $(BUILD)/reports/check_floorplan.txt; exit 1; }
	@tail -1 $(BUILD)/reports/check_floorplan.txt

# the check must fail on a bad floorplan, with each expected failure named
BAD_FLOORPLAN = tests/cases/bad_floorplan
test-check-floorplan:
	@mkdir -p $(BUILD)
	@$(PYTHON) scripts/check_floorplan.py --def $(BAD_FLOORPLAN)/placed.def --config $(BAD_FLOORPLAN)/config.mk \
	  --netlist $(BAD_FLOORPLAN)/synth.v \
	  > $(BUILD)/bad_floorplan.txt 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "bad floorplan: exit $$status, not 1"; cat $(BUILD)/bad_floorplan.txt; exit 1; fi; \
	  while read -r line; do grep -qF "$$line" $(BUILD)/bad_floorplan.txt || \
	    { echo "bad floorplan: missing '$$line'"; exit 1; }; done < $(BAD_FLOORPLAN)/expected.txt; \
	  echo "bad floorplan: failed as expected ($$(grep -c '^FAIL' $(BUILD)/bad_floorplan.txt) failures)"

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
	@grep -qF "u_off_grid: off the site and row grid" $(BUILD)/flow_checks/macros-macros.log
	@grep -qF "u_outside: outside the core" $(BUILD)/flow_checks/macros-macros.log
	@$(call expect_failure,supply_pin,supply,,u_inv/VSS is on no net)
	@$(call expect_failure,supply_grid,supply,,Check connectivity failed on VDD)

eqcheck: $(PLACED).odb
	$(call run_equiv,$(PLACED).v,$(BUILD)/eqcheck)

picture: doc/images/placed.png
doc/images/placed.png: $(PLACED).odb scripts/picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(PLACED).def PICTURE=$@ \
	  openroad -no_splash -exit scripts/picture.tcl > $(BUILD)/picture.log 2>&1

early: $(PLACED).odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/signoff_early --early $(PLACED).def \
	  > $(BUILD)/signoff_early.log 2>&1 || { tail -30 $(BUILD)/signoff_early.log; exit 1; }
	@$(call signoff_verdict,$(BUILD)/signoff_early.log,PARTIAL)
	@tail -1 $(BUILD)/signoff_early.log

clean-flow:
	rm -rf $(BUILD)/2_* $(BUILD)/3_* $(BUILD)/reports
