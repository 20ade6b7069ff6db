FROZEN_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
FROZEN_CASES = tests/cases/frozen_check
BAD_FROZEN ?= $(BUILD)/check_frozen_bad

.PHONY: check-frozen test-check-frozen

# macros and supply wiring of the ECO against the frozen layout, up to M7 where the sign-off takes over
check-frozen:
	@mkdir -p $(ECO_BUILD)/reports
	@$(PYTHON) scripts/check_frozen.py $(RESULTS)/final.def $(ECO_RESULTS)/final.def --lef $(FROZEN_LEFS) \
	  > $(ECO_BUILD)/reports/check_frozen.txt 2>&1 || \
	  { grep "^FAIL\|^check_frozen" $(ECO_BUILD)/reports/check_frozen.txt || \
	    tail -5 $(ECO_BUILD)/reports/check_frozen.txt; exit 1; }
	@tail -1 $(ECO_BUILD)/reports/check_frozen.txt

# the check must name each fault of the bad layout and nothing else, pass the good ECO and stop on a file cut short
frozen_case = $(PYTHON) scripts/check_frozen.py $(FROZEN_CASES)/start.def $(1) --macro-masters 'fakeregfile_*' \
  > $(BAD_FROZEN)/$(2).txt 2>&1
test-check-frozen:
	@mkdir -p $(BAD_FROZEN)
	@$(call frozen_case,$(FROZEN_CASES)/bad.def,bad); status=$$?; \
	  if [ $$status -ne 1 ]; then echo "bad layout: exit $$status, not 1"; cat $(BAD_FROZEN)/bad.txt; exit 1; fi; \
	  while read -r line; do grep -qxF "$$line" $(BAD_FROZEN)/bad.txt || \
	    { echo "bad layout: missing '$$line'"; exit 1; }; done < $(FROZEN_CASES)/expected.txt; \
	  test $$(grep -c '^FAIL' $(BAD_FROZEN)/bad.txt) -eq $$(grep -c . $(FROZEN_CASES)/expected.txt) || \
	    { echo "bad layout: failures beyond the expected ones"; grep '^FAIL' $(BAD_FROZEN)/bad.txt; exit 1; }; \
	  echo "frozen check on the bad layout: failed as expected ($$(grep -c '^FAIL' $(BAD_FROZEN)/bad.txt) failures)"
	@$(call frozen_case,$(FROZEN_CASES)/good.def,good) || \
	  { echo "good ECO: failed, should pass"; cat $(BAD_FROZEN)/good.txt; exit 1; }
	@echo "frozen check on the good ECO: $$(tail -1 $(BAD_FROZEN)/good.txt)"
	@head -n -5 $(FROZEN_CASES)/good.def > $(BAD_FROZEN)/cut_short.def
	@$(call frozen_case,$(BAD_FROZEN)/cut_short.def,cut_short); status=$$?; \
	  if [ $$status -ne 2 ]; then echo "cut short: exit $$status, not 2"; cat $(BAD_FROZEN)/cut_short.txt; exit 1; fi; \
	  grep -q "the file is cut short" $(BAD_FROZEN)/cut_short.txt || { cat $(BAD_FROZEN)/cut_short.txt; exit 1; }; \
	  echo "frozen check on a file cut short: stopped as expected"
