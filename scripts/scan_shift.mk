SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SCAN_WORK := $(SCAN_ROOT)/build/scan_shift

# NETLISTS
# The final netlists by default. Until they exist, a database can be given instead and its
# netlist is written into build/scan_shift, for example
#   make scan-shift-top SCAN_TOP_ODB=$(TOP_RESULTS)/3_place.odb SCAN_PART_ODB=$(PART_RESULTS)/5_1_grt.odb
SCAN_PART_NETLIST ?= $(SCAN_ROOT)/build/dqs_part/results/asap7/dqs_part/$(or $(PART_VARIANT),base)/6_final.v
SCAN_TOP_NETLIST  ?= $(SCAN_ROOT)/build/dqs_top/results/asap7/dqs_top/$(or $(TOP_VARIANT),base)/6_final.v
SCAN_PART_ODB ?=
SCAN_TOP_ODB  ?=
SCAN_PART_ORDER ?= $(SCAN_ROOT)/build/dqs_part/scan_chains.txt
SCAN_TOP_ORDER  ?= $(SCAN_ROOT)/build/dqs_top/scan_chains.txt

# Each level writes its own copy of the partition netlist, so that both can run at once.
scan_part_used = $(if $(SCAN_PART_ODB),$(SCAN_WORK)/$(1)/dqs_part_from_db.v,$(SCAN_PART_NETLIST))
SCAN_TOP_USED  = $(if $(SCAN_TOP_ODB),$(SCAN_WORK)/dqs_top/dqs_top_from_db.v,$(SCAN_TOP_NETLIST))

# scan_netlist writes the netlist of database $(1) to $(2).
scan_netlist = rm -f $(2) && SCAN_ODB=$(1) SCAN_NETLIST=$(2) \
  openroad -exit -no_init -no_splash -threads 1 $(SCAN_ROOT)/scripts/scan_shift.tcl > $(2:.v=.log) 2>&1

.PHONY: scan-shift-part scan-shift-top scan-shift-selftest

# SHIFT RUNS
scan-shift-part:
	mkdir -p $(SCAN_WORK)/dqs_part
	$(if $(SCAN_PART_ODB),$(call scan_netlist,$(SCAN_PART_ODB),$(call scan_part_used,dqs_part)))
	python3 $(SCAN_ROOT)/scripts/scan_shift.py --level part --netlist $(call scan_part_used,dqs_part) \
	  --order $(SCAN_PART_ORDER) --macros $(SCAN_ROOT)/model/macros --work $(SCAN_WORK)/dqs_part \
	  | tee $(SCAN_WORK)/dqs_part.log; exit $${PIPESTATUS[0]}

# The top's partition chains run through the partition netlist, which is linked in.
scan-shift-top:
	mkdir -p $(SCAN_WORK)/dqs_top
	$(if $(SCAN_PART_ODB),$(call scan_netlist,$(SCAN_PART_ODB),$(call scan_part_used,dqs_top)))
	$(if $(SCAN_TOP_ODB),$(call scan_netlist,$(SCAN_TOP_ODB),$(SCAN_TOP_USED)))
	python3 $(SCAN_ROOT)/scripts/scan_shift.py --level top --netlist $(SCAN_TOP_USED) \
	  --order $(SCAN_TOP_ORDER) --part-netlist $(call scan_part_used,dqs_top) --part-order $(SCAN_PART_ORDER) \
	  --macros $(SCAN_ROOT)/model/macros --work $(SCAN_WORK)/dqs_top \
	  | tee $(SCAN_WORK)/dqs_top.log; exit $${PIPESTATUS[0]}

# SELFTEST
# Each case breaks the partition's database or order file, and the run must fail with the
# case's message. The unbroken database must pass. Two cases at a time with make -j2.
SCAN_SELFTEST := $(SCAN_WORK)/selftest
SCAN_SELFTEST_ODB ?= $(or $(SCAN_PART_ODB),$(SCAN_ROOT)/build/dqs_part/results/asap7/dqs_part/base/6_final.odb)
SCAN_CASES := skip_flop cut_link gate_test_enable swapped_order
SCAN_MESSAGE_skip_flop        := chain 2: scan_out\[2\] shows the pattern after [0-9]+ cycles, the order file has
SCAN_MESSAGE_cut_link         := chain 5: the chain stops after
SCAN_MESSAGE_gate_test_enable := scan_out\[[0-9]+\] (leaves the pattern|stays unknown)
SCAN_MESSAGE_swapped_order    := chain 0: order differs from the order file at position 10

scan-shift-selftest: $(SCAN_CASES:%=scan-shift-case-%) scan-shift-case-unbroken

scan-shift-case-%:
	@test -f $(SCAN_SELFTEST_ODB) || { echo "SELFTEST FAIL $*: $(SCAN_SELFTEST_ODB) not found"; exit 1; }
	mkdir -p $(SCAN_SELFTEST)/$*
	SCAN_ODB=$(SCAN_SELFTEST_ODB) SCAN_ORDER=$(SCAN_PART_ORDER) SCAN_CASE_NETLIST=$(SCAN_SELFTEST)/$*/dqs_part.v \
	  SCAN_CASE_ORDER=$(SCAN_SELFTEST)/$*/scan_chains.txt openroad -exit -no_init -no_splash -threads 1 \
	  $(SCAN_ROOT)/tests/cases/scan/$*.tcl > $(SCAN_SELFTEST)/$*/case.log 2>&1
	@if python3 $(SCAN_ROOT)/scripts/scan_shift.py --level part --netlist $(SCAN_SELFTEST)/$*/dqs_part.v \
	    --order $(SCAN_SELFTEST)/$*/scan_chains.txt --macros $(SCAN_ROOT)/model/macros \
	    --work $(SCAN_SELFTEST)/$*/run > $(SCAN_SELFTEST)/$*/run.log 2>&1; then \
	  echo "SELFTEST FAIL $*: the scan shift check passed"; exit 1; \
	fi
	@grep -Eq '$(SCAN_MESSAGE_$*)' $(SCAN_SELFTEST)/$*/run.log || \
	  { echo "SELFTEST FAIL $*: wrong failure"; grep '^FAIL\|^SCAN SHIFT' $(SCAN_SELFTEST)/$*/run.log; exit 1; }
	@echo "SELFTEST PASS $*: $$(grep -Em1 '$(SCAN_MESSAGE_$*)' $(SCAN_SELFTEST)/$*/run.log)"

scan-shift-case-unbroken:
	@test -f $(SCAN_SELFTEST_ODB) || { echo "SELFTEST FAIL unbroken: $(SCAN_SELFTEST_ODB) not found"; exit 1; }
	mkdir -p $(SCAN_SELFTEST)/unbroken
	$(call scan_netlist,$(SCAN_SELFTEST_ODB),$(SCAN_SELFTEST)/unbroken/dqs_part.v)
	@python3 $(SCAN_ROOT)/scripts/scan_shift.py --level part --netlist $(SCAN_SELFTEST)/unbroken/dqs_part.v \
	  --order $(SCAN_PART_ORDER) --macros $(SCAN_ROOT)/model/macros --work $(SCAN_SELFTEST)/unbroken/run \
	  > $(SCAN_SELFTEST)/unbroken/run.log 2>&1 || \
	  { echo "SELFTEST FAIL unbroken: the real netlist fails"; grep '^FAIL\|^SCAN SHIFT' $(SCAN_SELFTEST)/unbroken/run.log; exit 1; }
	@echo "SELFTEST PASS unbroken: $$(grep '^SCAN SHIFT PASS' $(SCAN_SELFTEST)/unbroken/run.log)"
