ECO = build/eco
ECO_DB ?= $(PLACED).odb
ECO_TRIAL = $(ECO)/trial
ECO_REPAIR_OPTIONS ?=
# delay of one added cell, for the choice of decomposition (ps)
ECO_STAGE_DELAY ?= 25
ECO_SLACK_TARGET ?= 50
BAN_SOURCES = eco/ban_list.py eco/liberty.py eco/logic.py
BANNED_CASES = tests/cases/banned_check

.PHONY: banned-list test-banned-check late-kit test-late-kit eco-trial eco

# cells that the late kit bans, with their replacements
banned-list: $(ECO)/banned_cells.txt
$(ECO)/banned_cells.txt: $(BAN_SOURCES)
	$(PYTHON) eco/ban_list.py --out $(ECO)

# the check must name both banned cells of the bad netlist and pass the clean one
test-banned-check: $(ECO)/banned_cells.txt
	@for netlist in bad.v bad.def; do \
	  $(PYTHON) eco/check_banned.py $(BANNED_CASES)/$$netlist --banned $(ECO)/banned_cells.txt \
	    > $(ECO)/check_$$netlist.txt 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "$$netlist: exit $$status, not 1"; cat $(ECO)/check_$$netlist.txt; exit 1; fi; \
	  while read -r line; do grep -qF "$$line" $(ECO)/check_$$netlist.txt || \
	    { echo "$$netlist: missing '$$line'"; exit 1; }; done < $(BANNED_CASES)/expected.txt; \
	  echo "banned-cell check on $$netlist: failed as expected"; \
	done
	@$(PYTHON) eco/check_banned.py $(BANNED_CASES)/clean.v --banned $(ECO)/banned_cells.txt

# layer RC and extraction rules of the late kit
late-kit: $(ECO)/setRC.tcl
$(ECO)/setRC.tcl: eco/late_kit.py
	$(PYTHON) eco/late_kit.py --out $(ECO)

# swap every banned instance of ECO_DB and time it at SS with the late RC
eco-trial: $(ECO)/banned_cells.txt $(ECO)/setRC.tcl
	@mkdir -p $(ECO_TRIAL)
	ECO_DB=$(ECO_DB) ECO_OUT=$(ECO_TRIAL) LATE_RC=$(ECO)/setRC.tcl LATE_RULES=$(ECO)/rcx_patterns.rules \
	  SWAP_PLAN=$(ECO)/swap_plan.tcl BANNED_CELLS=$(ECO)/banned_cells.txt \
	  ECO_REPAIR_OPTIONS="$(ECO_REPAIR_OPTIONS)" ECO_STAGE_DELAY=$(ECO_STAGE_DELAY) ECO_SLACK_TARGET=$(ECO_SLACK_TARGET) \
	  /usr/bin/time -a -o $(ECO_TRIAL)/times.txt -f "eco trial %e s %M kB" \
	  $(call run_pnr,eco/eco_trial.tcl,$(ECO_TRIAL)/eco_trial.log) > /dev/null || \
	  { tail -20 $(ECO_TRIAL)/eco_trial.log; exit 1; }
	@for layout in eco_swapped eco_upsized eco; do \
	  $(PYTHON) eco/check_banned.py $(ECO_TRIAL)/$$layout.def --banned $(ECO)/banned_cells.txt \
	    > $(ECO_TRIAL)/check_$$layout.txt || { tail -5 $(ECO_TRIAL)/check_$$layout.txt; exit 1; }; \
	  tail -1 $(ECO_TRIAL)/check_$$layout.txt; \
	done
	@for tag in late_rc after upsized repaired; do echo "loss at $$tag:"; \
	  $(PYTHON) eco/slack_loss.py $(ECO_TRIAL)/before_endpoints.txt $(ECO_TRIAL)/$${tag}_endpoints.txt || exit 1; \
	done | tee $(ECO_TRIAL)/loss.txt
	@cat $(ECO_TRIAL)/swaps.txt $(ECO_TRIAL)/repair.txt
	@grep -h "wns\|area" $(ECO_TRIAL)/before.timing $(ECO_TRIAL)/late_rc.timing $(ECO_TRIAL)/after.timing \
	  $(ECO_TRIAL)/upsized.timing $(ECO_TRIAL)/repaired.timing

# the late kit must stop on a rules table one row short and on a missing layer
BAD_KIT = $(ECO)/bad_kit
test-late-kit:
	@rm -rf $(BAD_KIT) && mkdir -p $(BAD_KIT)/short/lef $(BAD_KIT)/layer/lef
	@for case in short layer; do \
	  cp $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(BAD_KIT)/$$case/ && \
	  cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(BAD_KIT)/$$case/lef/ || exit 1; \
	done
	@sed -i '0,/^0.018 9.49676e-05/{/^0.018 9.49676e-05/d}' $(BAD_KIT)/short/rcx_patterns.rules
	@sed -i '/-layer M5 /d' $(BAD_KIT)/layer/setRC.tcl
	@for case in short:"expected 4 numbers, read \"END DIST\"" layer:"no set_layer_rc for M5"; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if $(PYTHON) eco/late_kit.py --platform $(BAD_KIT)/$$name --out $(BAD_KIT)/$$name/out \
	    > $(BAD_KIT)/$$name.txt 2>&1; then echo "late kit $$name: passed, should fail"; exit 1; fi; \
	  grep -qF "$$message" $(BAD_KIT)/$$name.txt || { echo "late kit $$name: no '$$message'"; cat $(BAD_KIT)/$$name.txt; exit 1; }; \
	  echo "late kit on the $$name case: failed as expected"; \
	done

# the late kit as an ECO on the frozen routed database
ECO_BUILD ?= build/lze_engine_eco
ECO_RESULTS = $(ECO_BUILD)/results
# endpoints under these slacks (ps) are repaired; 0 repairs only what misses
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN ?= 0
ECO_KIT = $(ECO)/setRC.tcl $(ECO)/rcx_patterns.rules $(ECO)/banned_cells.txt $(ECO)/swap_plan.tcl
eco: $(ECO_RESULTS)/final.gds
$(ECO)/rcx_patterns.rules: $(ECO)/setRC.tcl
$(ECO)/swap_plan.tcl: $(ECO)/banned_cells.txt
$(ECO_RESULTS)/final.sha: $(RESULTS)/final.odb $(ECO)/setRC.tcl $(ECO)/banned_cells.txt FORCE
	@$(STAMP) $@ $(RESULTS)/final.odb $(ECO_KIT) $(FLOW_COMMON) $(SETTING_WORDS) eco/eco.tcl tools/flow.mk \
	  'var:ECO_REPAIR_OPTIONS=$(ECO_REPAIR_OPTIONS)' 'var:ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)' \
	  'var:ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)'
$(ECO_RESULTS)/final.odb: $(ECO_RESULTS)/final.sha
	@mkdir -p $(ECO_RESULTS)
	BUILD=$(ECO_BUILD) ECO_START=$(RESULTS)/final.odb LATE_RC=$(ECO)/setRC.tcl LATE_RULES=$(ECO)/rcx_patterns.rules \
	  SWAP_PLAN=$(ECO)/swap_plan.tcl ECO_REPAIR_OPTIONS="$(ECO_REPAIR_OPTIONS)" \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  /usr/bin/time -a -o $(ECO_BUILD)/stage_times.txt -f "eco %e s %M kB" \
	  $(call run_pnr,eco/eco.tcl,$(ECO_RESULTS)/final.log) > /dev/null || { tail -20 $(ECO_RESULTS)/final.log; exit 1; }
	@tail -1 $(ECO_BUILD)/stage_times.txt
	@cat $(ECO_BUILD)/reports/eco_changes.txt
	@for stage in eco_frozen eco_late eco_final; do echo "$$stage:"; cat $(ECO_BUILD)/reports/$${stage}_timing.rpt; done

# banned-cell check and GDS; with no change reported, the DEF must be the frozen one, byte for byte
$(ECO_RESULTS)/final.gds: $(ECO_RESULTS)/final.odb scripts/merge_gds.py
	@if grep -q "^banned instances swapped to the LVT twin 0$$" $(ECO_BUILD)/reports/eco_changes.txt && \
	  grep -q "^cells added or resized 0, removed 0, rewired in place 0$$" $(ECO_BUILD)/reports/eco_changes.txt; then \
	  cmp $(ECO_RESULTS)/final.def $(RESULTS)/final.def || { echo "no change reported, but the DEF differs from the frozen one"; exit 1; }; \
	  echo "no change: $(ECO_RESULTS)/final.def is the frozen DEF"; \
	fi
	@for layout in final.def final.v; do \
	  $(PYTHON) eco/check_banned.py $(ECO_RESULTS)/$$layout --banned $(ECO)/banned_cells.txt \
	    > $(ECO_BUILD)/reports/check_banned_$$layout.txt || { tail -5 $(ECO_BUILD)/reports/check_banned_$$layout.txt; exit 1; }; \
	  tail -1 $(ECO_BUILD)/reports/check_banned_$$layout.txt; \
	done
	/usr/bin/time -a -o $(ECO_BUILD)/stage_times.txt -f "eco gds merge %e s %M kB" $(PYTHON_EXE) scripts/merge_gds.py \
	  --def $(ECO_RESULTS)/final.def --out $@ > $(ECO_RESULTS)/merge_gds.log 2>&1 || { tail -20 $(ECO_RESULTS)/merge_gds.log; exit 1; }
	@tail -1 $(ECO_BUILD)/stage_times.txt
