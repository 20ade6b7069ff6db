HANDOFF ?= build/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_CORNERS = SS TT FF
# a functional model at each corner, named by the corner, and a shift-mode model at each, named shift_CORNER
HANDOFF_MODELS = $(HANDOFF_CORNERS) $(HANDOFF_CORNERS:%=shift_%)
HANDOFF_SESSION = flow/handoff.tcl flow/checks.tcl $(FUNC_SDC) constraints/shift.sdc tools/flow.mk
HANDOFF_CASE = tests/cases/handoff

.PHONY: handoff handoff-views test-handoff

# views of one database: $(call handoff_views,NAME,RESULTS,LAYER_RC)
# the databases are named by full path, so these rules only read them; handoff builds them first
define handoff_views
HANDOFF_VIEWS += $(foreach view,$(DESIGN).gds $(DESIGN).v $(DESIGN).spef func.sdc shift.sdc $(DESIGN).lef \
  $(DESIGN)_pins.csv $(HANDOFF_MODELS:%=$(DESIGN)_%.lib),$(HANDOFF)/$(1)/$(view))

$(HANDOFF)/$(1)/$(DESIGN).%: $(CURDIR)/$(2)/final.%
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/func.sdc: $(FUNC_SDC)
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/shift.sdc: constraints/shift.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

# abstract, pin file and the slow functional model in one session, each other model in its own
$(HANDOFF)/$(1)/$(DESIGN)_SS.lib $(HANDOFF)/$(1)/$(DESIGN).lef $(HANDOFF)/$(1)/$(DESIGN)_pins.csv &: \
  $(CURDIR)/$(2)/final.odb $(CURDIR)/$(2)/final.spef $(3) $(HANDOFF_SESSION)
	@mkdir -p $(HANDOFF_WORK)/$(1)
	HANDOFF_OUT=$(HANDOFF)/$(1) HANDOFF_WORK=$(HANDOFF_WORK)/$(1) HANDOFF_MODE=func HANDOFF_CORNER=SS HANDOFF_DB=$(CURDIR)/$(2)/final.odb \
	  HANDOFF_SPEF=$(CURDIR)/$(2)/final.spef HANDOFF_RC=$(3) \
	  /usr/bin/time -a -o $(HANDOFF)/stage_times.txt -f "$(1) SS %e s %M kB" \
	  $$(call run_pnr,flow/handoff.tcl,$(HANDOFF_WORK)/$(1)/SS.log) > /dev/null || { tail -20 $(HANDOFF_WORK)/$(1)/SS.log; exit 1; }
	@tail -1 $(HANDOFF)/stage_times.txt
$(filter-out %_SS.lib,$(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/$(DESIGN)_%.lib)): $(HANDOFF)/$(1)/$(DESIGN)_%.lib: \
  $(CURDIR)/$(2)/final.odb $(CURDIR)/$(2)/final.spef $(3) $(HANDOFF_SESSION)
	@mkdir -p $(HANDOFF_WORK)/$(1)
	HANDOFF_OUT=$(HANDOFF)/$(1) HANDOFF_WORK=$(HANDOFF_WORK)/$(1) HANDOFF_MODE=func HANDOFF_CORNER=$$* HANDOFF_DB=$(CURDIR)/$(2)/final.odb \
	  HANDOFF_SPEF=$(CURDIR)/$(2)/final.spef HANDOFF_RC=$(3) \
	  /usr/bin/time -a -o $(HANDOFF)/stage_times.txt -f "$(1) $$* %e s %M kB" \
	  $$(call run_pnr,flow/handoff.tcl,$(HANDOFF_WORK)/$(1)/$$*.log) > /dev/null || { tail -20 $(HANDOFF_WORK)/$(1)/$$*.log; exit 1; }
	@tail -1 $(HANDOFF)/stage_times.txt
$(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/$(DESIGN)_shift_%.lib): $(HANDOFF)/$(1)/$(DESIGN)_shift_%.lib: \
  $(CURDIR)/$(2)/final.odb $(CURDIR)/$(2)/final.spef $(3) $(HANDOFF_SESSION)
	@mkdir -p $(HANDOFF_WORK)/$(1)
	HANDOFF_OUT=$(HANDOFF)/$(1) HANDOFF_WORK=$(HANDOFF_WORK)/$(1) HANDOFF_MODE=shift HANDOFF_CORNER=$$* HANDOFF_DB=$(CURDIR)/$(2)/final.odb \
	  HANDOFF_SPEF=$(CURDIR)/$(2)/final.spef HANDOFF_RC=$(3) \
	  /usr/bin/time -a -o $(HANDOFF)/stage_times.txt -f "$(1) shift $$* %e s %M kB" \
	  $$(call run_pnr,flow/handoff.tcl,$(HANDOFF_WORK)/$(1)/shift_$$*.log) > /dev/null || { tail -20 $(HANDOFF_WORK)/$(1)/shift_$$*.log; exit 1; }
	@tail -1 $(HANDOFF)/stage_times.txt
endef

$(eval $(call handoff_views,$(DESIGN),$(RESULTS),$(PLATFORM_DIR)/setRC.tcl))
$(eval $(call handoff_views,$(DESIGN)_eco,$(ECO_RESULTS),$(ECO)/setRC.tcl))

handoff:
	$(MAKE) --no-print-directory final eco
	$(MAKE) --no-print-directory handoff-views

# every port of the netlist once in the LEF, each model and the pin file, with its direction
handoff-views: $(HANDOFF_VIEWS)
	@for name in $(DESIGN) $(DESIGN)_eco; do \
	  $(PYTHON) scripts/check_handoff.py $(HANDOFF)/$$name --top $(DESIGN) --models $(HANDOFF_MODELS) \
	    > $(HANDOFF_WORK)/check_$$name.txt 2>&1 || { cat $(HANDOFF_WORK)/check_$$name.txt; exit 1; }; \
	  echo "$$name: $$(tail -1 $(HANDOFF_WORK)/check_$$name.txt)"; \
	done

# the check must fail on a case with a missing view, a pin left out, a wrong direction, a pin twice and a bad row
test-handoff:
	@mkdir -p $(HANDOFF_WORK)
	@$(PYTHON) scripts/check_handoff.py $(HANDOFF_CASE) --top small --models SS TT FF \
	  > $(HANDOFF_WORK)/bad_case.txt 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "bad hand-off: exit $$status, not 1"; cat $(HANDOFF_WORK)/bad_case.txt; exit 1; fi; \
	  while read -r line; do grep -qxF "$$line" $(HANDOFF_WORK)/bad_case.txt || \
	    { echo "bad hand-off: missing '$$line'"; cat $(HANDOFF_WORK)/bad_case.txt; exit 1; }; done < $(HANDOFF_CASE)/expected.txt; \
	  test $$(grep -c '^FAIL' $(HANDOFF_WORK)/bad_case.txt) -eq $$(grep -c . $(HANDOFF_CASE)/expected.txt) || \
	    { echo "bad hand-off: failures beyond the expected ones"; cat $(HANDOFF_WORK)/bad_case.txt; exit 1; }; \
	  echo "bad hand-off: failed as expected ($$(grep -c '^FAIL' $(HANDOFF_WORK)/bad_case.txt) failures)"
