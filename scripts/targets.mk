TARGETS_BUILD := build/targets
TARGETS_THREADS ?= 2
TARGETS_PART_RESULTS := build/dqs_part/results/asap7/dqs_part/base

TARGETS_PART_SYNTH_ODB ?= $(TARGETS_PART_RESULTS)/1_synth.odb
TARGETS_PART_FLOORPLAN_ODB ?= $(TARGETS_PART_RESULTS)/2_floorplan.odb
TARGETS_PART_ODB ?= build/dqs_part/results/asap7/dqs_part/$(or $(PART_VARIANT),base)/6_final.odb
TARGETS_TOP_ODB ?= build/dqs_top/results/asap7/dqs_top/$(or $(TOP_VARIANT),base)/6_final.odb
TARGETS_LIMITS ?=

# Bad inputs, each with the setting that it overrides, whether the failing targets still show a
# figure, and the targets that must fail
TARGETS_CASES := \
  tight_limits:TARGETS_LIMITS=tests/cases/targets/tight_limits.txt:measured:utilization,channels,slvt_part \
  missing_database:TARGETS_TOP_ODB=tests/cases/targets/missing/6_final.odb:unmeasured:channels,slvt_top

.PHONY: targets targets-selftest

TARGETS_RUN = TARGETS_PART_SYNTH_ODB=$(TARGETS_PART_SYNTH_ODB) \
  TARGETS_PART_FLOORPLAN_ODB=$(TARGETS_PART_FLOORPLAN_ODB) \
  TARGETS_PART_ODB=$(TARGETS_PART_ODB) \
  TARGETS_TOP_ODB=$(TARGETS_TOP_ODB) \
  TARGETS_LIMITS=$(TARGETS_LIMITS) \
  openroad -exit -no_init -no_splash -threads $(TARGETS_THREADS) scripts/targets.tcl

targets:
	@mkdir -p $(TARGETS_BUILD)
	@$(TARGETS_RUN) > $(TARGETS_BUILD)/targets.log 2>&1; status=$$?; \
	cat $(TARGETS_BUILD)/targets.log; \
	if [ $$status -ne 0 ]; then echo "targets FAIL (exit $$status)"; exit 1; fi; \
	if grep -q -E '^(FAIL|\[ERROR)' $(TARGETS_BUILD)/targets.log || [ $$(grep -c '^PASS' $(TARGETS_BUILD)/targets.log) -ne 4 ]; then \
	  echo "targets FAIL: not every target passed"; exit 1; \
	fi

# Each case overrides one setting, and the named targets must fail with the run. Tight limits
# must fail with the figure shown and a missing input with none, so that neither failure can
# pass for the other.
targets-selftest:
	@mkdir -p $(TARGETS_BUILD)
	@for case in $(TARGETS_CASES); do \
	  IFS=: read -r name setting kind names <<< "$$case"; \
	  log=$(TARGETS_BUILD)/selftest_$$name.log; \
	  $(MAKE) --no-print-directory targets TARGETS_BUILD=$(TARGETS_BUILD)/$$name $$setting > $$log 2>&1; status=$$?; \
	  for target in $${names//,/ }; do \
	    line=$$(grep "^FAIL $$target " $$log | tr -s ' '); \
	    if [ $$status -eq 0 ] || [ -z "$$line" ] || \
	       { [ $$kind = measured ] && grep -q "not measured" <<< "$$line"; } || \
	       { [ $$kind != measured ] && ! grep -q "not measured" <<< "$$line"; }; then \
	      echo "selftest $$name: expected a failure of $$target, $$kind (exit $$status), see $$log"; exit 1; \
	    fi; \
	    echo "selftest $$name: $$line"; \
	  done; \
	done
