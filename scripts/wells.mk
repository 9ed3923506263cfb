WELLS_BUILD ?= build/wells
WELLS_PYTHON ?= $(or $(PYTHON_EXE),python3)
WELLS_TOP_GDS ?= build/dqs_top/results/asap7/dqs_top/$(or $(TOP_VARIANT),base)/6_final.gds
WELLS_PART_GDS ?= build/dqs_part/results/asap7/dqs_part/$(or $(PART_VARIANT),base)/6_final.gds
WELLS_NWELL ?= 1/0
WELLS_TAP ?= TAPCELL*
# Each run is a name for its log and a GDS
WELLS_RUNS ?= dqs_top:$(WELLS_TOP_GDS) dqs_part:$(WELLS_PART_GDS)

# Cases drawn by tests/cases/wells/make_cases.py (missing.gds is not drawn), whether the run
# must pass or fail, and a line it must print, as a pattern with . for a space
WELLS_SELFTEST := $(WELLS_BUILD)/selftest
WELLS_CASES := \
  good:pass:^WELLS.PASS.TOP:.0.of.6.n-well.pieces.untapped \
  bad:fail:^UNTAPPED.n-well.at.20.500,0.250.um \
  missing:fail:^WELLS.FAIL:.*missing.gds.not.found

.PHONY: wells wells-selftest

# Our stand-in for the sign-off command's top-level well check, which does not see the taps
# inside the partition instances: every merged n-well piece must be overlapped by a tap cell
# at some depth. Each run goes on when another fails.
wells:
	@mkdir -p $(WELLS_BUILD); failed=; \
	for run in $(WELLS_RUNS); do \
	  name=$${run%%:*}; gds=$${run#*:}; log=$(WELLS_BUILD)/$$name.log; \
	  $(WELLS_PYTHON) scripts/check_wells.py $$gds --nwell $(WELLS_NWELL) --tap '$(WELLS_TAP)' > $$log 2>&1; status=$$?; \
	  grep -E '^(UNTAPPED|WELLS)' $$log || tail -5 $$log; \
	  if [ $$status -ne 0 ] || ! grep -q '^WELLS PASS' $$log; then failed="$$failed $$name"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "wells FAIL:$$failed, see $(WELLS_BUILD)"; exit 1; fi; \
	echo "wells PASS"

# Each case runs through the wells target, so that the target's own verdict is tested too.
wells-selftest:
	@rm -rf $(WELLS_SELFTEST); mkdir -p $(WELLS_SELFTEST)
	@$(WELLS_PYTHON) tests/cases/wells/make_cases.py $(WELLS_SELFTEST) || { echo "selftest: cannot draw the cases"; exit 1; }
	@for case in $(WELLS_CASES); do \
	  IFS=: read -r name expect message <<< "$$case"; \
	  log=$(WELLS_SELFTEST)/$$name.log; \
	  $(MAKE) --no-print-directory wells WELLS_BUILD=$(WELLS_SELFTEST)/$$name \
	    WELLS_RUNS=$$name:$(WELLS_SELFTEST)/$$name.gds > $$log 2>&1; status=$$?; \
	  if { [ $$expect = pass ] && [ $$status -ne 0 ]; } || { [ $$expect = fail ] && [ $$status -eq 0 ]; } || \
	     ! grep -q -- "$$message" $$log; then \
	    echo "selftest $$name: expected to $$expect with \"$$message\" (exit $$status), see $$log"; exit 1; \
	  fi; \
	  echo "selftest $$name: $$expect, $$(grep -m1 -- "$$message" $$log)"; \
	done
