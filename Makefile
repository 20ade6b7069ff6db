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
FLOW_COMMON = flow/config.mk flow/common.tcl $(FUNC_SDC)

# settings given on the command line count as inputs too
SETTINGS = $(shell sed -n 's/^export \([A-Z_]*\) .*/\1/p' flow/config.mk)
SETTING_WORDS = $(foreach name,$(SETTINGS),'var:$(name)=$($(name))')

.PHONY: all ci synth floorplan scan global place early eqcheck picture check-floorplan \
  test-check-floorplan clean-flow FORCE
.DELETE_ON_ERROR:

all: place
ci: place check-floorplan test-check-floorplan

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

eqcheck: $(PLACED).odb
	$(call run_equiv,$(PLACED).v,$(BUILD)/eqcheck)

picture: doc/images/placed.png
doc/images/placed.png: $(PLACED).odb scripts/picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(PLACED).def PICTURE=$@ \
	  openroad -no_splash -exit scripts/picture.tcl > $(BUILD)/picture.log 2>&1

early: $(PLACED).odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/signoff_early --early $(PLACED).def

clean-flow:
	rm -rf $(BUILD)/2_* $(BUILD)/3_* $(BUILD)/reports
