ECO = build/eco
# delay of one added cell, for the choice of decomposition (ps)
ECO_STAGE_DELAY ?= 25
# a compound on a chain of compounds shares its path's slack with the others, so the target
# is several cells' delay
ECO_SLACK_TARGET ?= 150
BAN_SOURCES = eco/ban_list.py eco/liberty.py eco/logic.py
BANNED_CASES = tests/cases/banned_check

.PHONY: banned-list test-banned-check late-kit test-late-kit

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

# the late kit as an ECO on the frozen routed database, a database saved at each step
ECO_BUILD ?= build/lze_engine_eco
ECO_RESULTS = $(ECO_BUILD)/results
# setup and hold margins of the ECO's repair (ps), on the placement estimate with the late RC
ECO_SETUP_MARGIN ?= 20
ECO_HOLD_MARGIN ?= 10
ECO_KIT = $(ECO)/setRC.tcl $(ECO)/rcx_patterns.rules $(ECO)/banned_cells.txt $(ECO)/swap_plan.tcl
ECO_COMMON = eco/setup.tcl $(ECO_KIT) $(FLOW_COMMON) tools/flow.mk $(REPAIR_SETTINGS)
ECO_SETTINGS = $(SETTING_WORDS) 'var:ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)' 'var:ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)' \
  'var:ECO_STAGE_DELAY=$(ECO_STAGE_DELAY)' 'var:ECO_SLACK_TARGET=$(ECO_SLACK_TARGET)'
$(ECO)/rcx_patterns.rules: $(ECO)/setRC.tcl
$(ECO)/swap_plan.tcl: $(ECO)/banned_cells.txt
export LATE_RC = $(ECO)/setRC.tcl
export LATE_RULES = $(ECO)/rcx_patterns.rules
export SWAP_PLAN = $(ECO)/swap_plan.tcl
export BANNED_CELLS = $(ECO)/banned_cells.txt
export ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_STAGE_DELAY ECO_SLACK_TARGET

# $(call eco_step,STEP,SCRIPT,INPUT,TITLE)
define eco_step
$(ECO_BUILD)/$(1).sha: $(3) $(ECO_KIT) FORCE
	@mkdir -p $(ECO_BUILD)
	@$(STAMP) $$@ $(3) $(ECO_COMMON) $(2) $(ECO_SETTINGS)
$(ECO_BUILD)/$(1).odb: $(ECO_BUILD)/$(1).sha
	BUILD=$(ECO_BUILD) ECO_START=$(RESULTS)/final.odb \
	  /usr/bin/time -a -o $(ECO_BUILD)/stage_times.txt -f "$(4) %e s %M kB" \
	  $$(call run_pnr,$(2),$(ECO_BUILD)/$(1).log) > /dev/null || { tail -20 $(ECO_BUILD)/$(1).log; exit 1; }
	@tail -1 $(ECO_BUILD)/stage_times.txt
endef

# fill removed, banned cells swapped and re-mapped
$(eval $(call eco_step,eco_1_swap,eco/swap.tcl,$(RESULTS)/final.odb,eco swap))
# late RC, then slew, capacitance, fanout, setup and hold repaired with the banned cells barred
$(eval $(call eco_step,eco_2_repair,eco/repair.tcl,$(ECO_BUILD)/eco_1_swap.odb,eco repair))
# legalized with standard cells free to move
$(eval $(call eco_step,eco_3_legal,eco/legalize.tcl,$(ECO_BUILD)/eco_2_repair.odb,eco legalize))
# nets on changed cells routed again, global then detailed
$(eval $(call eco_step,eco_4_route,eco/route.tcl,$(ECO_BUILD)/eco_3_legal.odb,eco route))
# fill, the final database and timing extracted with the late rules
$(ECO_RESULTS)/final.sha: $(ECO_BUILD)/eco_4_route.odb $(ECO_KIT) FORCE
	@mkdir -p $(ECO_RESULTS)
	@$(STAMP) $@ $(ECO_BUILD)/eco_4_route.odb $(ECO_COMMON) eco/final.tcl $(ECO_SETTINGS)
$(ECO_RESULTS)/final.odb: $(ECO_RESULTS)/final.sha
	BUILD=$(ECO_BUILD) /usr/bin/time -a -o $(ECO_BUILD)/stage_times.txt -f "eco final %e s %M kB" \
	  $(call run_pnr,eco/final.tcl,$(ECO_RESULTS)/final.log) > /dev/null || { tail -20 $(ECO_RESULTS)/final.log; exit 1; }
	@tail -1 $(ECO_BUILD)/stage_times.txt
	@cat $(ECO_BUILD)/reports/eco_1_swap.txt $(ECO_BUILD)/reports/eco_4_changes.txt
	@for stage in eco_0_frozen_late eco_2_swapped eco_2_repair eco_4_grt eco_final; do \
	  echo "$$stage:"; cat $(ECO_BUILD)/reports/$${stage}_timing.rpt; done

.PHONY: eco eco-place eco-checks
eco: $(ECO_RESULTS)/final.gds
eco-place: $(ECO_BUILD)/eco_3_legal.odb

# banned-cell check on the ECO database, then its GDS
$(ECO_RESULTS)/final.gds: $(ECO_RESULTS)/final.odb scripts/merge_gds.py
	@for layout in final.def final.v; do \
	  $(PYTHON) eco/check_banned.py $(ECO_RESULTS)/$$layout --banned $(ECO)/banned_cells.txt \
	    > $(ECO_BUILD)/reports/check_banned_$$layout.txt || { tail -5 $(ECO_BUILD)/reports/check_banned_$$layout.txt; exit 1; }; \
	  tail -1 $(ECO_BUILD)/reports/check_banned_$$layout.txt; \
	done
	/usr/bin/time -a -o $(ECO_BUILD)/stage_times.txt -f "eco gds merge %e s %M kB" $(PYTHON_EXE) scripts/merge_gds.py \
	  --def $(ECO_RESULTS)/final.def --out $@ > $(ECO_RESULTS)/merge_gds.log 2>&1 || { tail -20 $(ECO_RESULTS)/merge_gds.log; exit 1; }
	@tail -1 $(ECO_BUILD)/stage_times.txt

# own checks of the ECO database: banned cells gone (and present in the frozen one), macros and
# supply shapes kept, every chain shifting, the SLVT share and the clock trees
ECO_UTIL_MAX = 76
eco-checks: $(ECO_RESULTS)/final.gds
	@$(PYTHON) eco/check_banned.py $(RESULTS)/final.def --banned $(ECO)/banned_cells.txt \
	  > $(ECO_BUILD)/reports/check_banned_frozen.txt 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "frozen DEF: banned-cell check exit $$status, not 1"; \
	    tail -3 $(ECO_BUILD)/reports/check_banned_frozen.txt; exit 1; fi; \
	  echo "frozen DEF: $$(tail -1 $(ECO_BUILD)/reports/check_banned_frozen.txt)"
	@$(MAKE) --no-print-directory check-frozen
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO_RESULTS)/final.v SCAN_WORK=$(ECO_BUILD)/scan_sim
	@$(MAKE) --no-print-directory vt-share VT_NETLIST=$(ECO_RESULTS)/final.v
	@$(MAKE) --no-print-directory clock-report CLOCK_PLACED=$(ECO_BUILD)/eco_3_legal.def CLOCK_RESULTS=$(ECO_RESULTS) \
	  CLOCK_WORK=$(ECO_BUILD)/clock_report CLOCK_UTIL_MAX=$(ECO_UTIL_MAX)
