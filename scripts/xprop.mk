XPROP_BUILD := build/xprop
XPROP_TIMEOUT ?= 600
XPROP_TB := tests/xprop/dqs_xprop_tb.sv
XPROP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XPROP_MACROS := $(wildcard model/macros/*.v)
XPROP_NETLIST := $(XPROP_BUILD)/dqs_top_elaborated.v

# Broken inputs and the failure that each must report, as a pattern with . for a space
XPROP_CASES := \
  control_x:eg_ready.is.unknown \
  data_x:dq_len.lane.0.is.unknown \
  early_finish:ended.without.a.verdict
XPROP_CASE_FILES := $(wildcard tests/cases/xprop/*.sv)
XPROP_CASE_TOPS := $(patsubst tests/cases/xprop/%.sv,-s xprop_case_%,$(XPROP_CASE_FILES))

.PHONY: xprop xprop-selftest xprop-tools

xprop-tools:
	@for tool in yosys iverilog vvp timeout; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# ELABORATION
# Icarus 13 cannot elaborate variable selects into packed struct members (dqs_port_sched,
# dqs_write_back) and has no option for them. The bench runs on the Yosys elaboration of the
# RTL instead, where an if on an unknown condition merges both branches, which is stricter.
$(XPROP_NETLIST): $(XPROP_RTL) $(XPROP_MACROS) scripts/xprop.mk
	@mkdir -p $(XPROP_BUILD)
	@yosys -q -l $(XPROP_BUILD)/elaborate.log \
	  -p "read_verilog -lib $(XPROP_MACROS); read_slang $(XPROP_RTL) --top dqs_top; \
	      hierarchy -top dqs_top; proc; write_verilog -noattr $@.partial" \
	  > /dev/null 2>&1 || { rm -f $@.partial; echo "xprop: elaboration failed, see $(XPROP_BUILD)/elaborate.log"; exit 1; }
	@mv $@.partial $@

# BENCH
$(XPROP_BUILD)/dqs_xprop.vvp: $(XPROP_NETLIST) $(XPROP_TB) $(XPROP_CASE_FILES)
	@iverilog -g2012 -o $@ -s dqs_xprop_tb $(XPROP_CASE_TOPS) \
	  $(XPROP_TB) $(XPROP_CASE_FILES) $(XPROP_NETLIST) $(XPROP_MACROS) \
	  > $(XPROP_BUILD)/compile.log 2>&1 || { cat $(XPROP_BUILD)/compile.log; rm -f $@; echo "xprop: Icarus compile failed"; exit 1; }

# The log is searched for ERROR as well, because Icarus reports a failed RTL assertion and runs on.
XPROP_LOG ?= $(XPROP_BUILD)/xprop.log
XPROP_PLUSARGS ?=

xprop: xprop-tools $(XPROP_BUILD)/dqs_xprop.vvp
	@timeout $(XPROP_TIMEOUT) vvp -n $(XPROP_BUILD)/dqs_xprop.vvp $(XPROP_PLUSARGS) > $(XPROP_LOG) 2>&1; status=$$?; \
	grep -E '^(XPROP|ERROR|FATAL)' $(XPROP_LOG); \
	if [ $$status -ne 0 ] || grep -q -E '^(XPROP FAIL|ERROR|FATAL)' $(XPROP_LOG); then \
	  echo "xprop FAIL: unknown control output, bad response or simulator error (exit $$status), see $(XPROP_LOG)"; exit 1; \
	fi; \
	if ! grep -q '^XPROP PASS$$' $(XPROP_LOG); then \
	  echo "xprop FAIL: simulation ended without a verdict (exit $$status), see $(XPROP_LOG)"; exit 1; \
	fi; \
	echo "xprop PASS"

# SELF-TEST
# Each case runs the same bench with one case module switched on, through the xprop target.
xprop-selftest: xprop-tools $(XPROP_BUILD)/dqs_xprop.vvp
	@for case in $(XPROP_CASES); do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  log=$(XPROP_BUILD)/selftest_$$name.log; \
	  $(MAKE) --no-print-directory xprop XPROP_PLUSARGS=+case=$$name XPROP_LOG=$(XPROP_BUILD)/case_$$name.log \
	    > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -q "$$message" $$log; then \
	    echo "selftest $$name: expected \"$$message\" (exit $$status), see $$log"; exit 1; \
	  fi; \
	  echo "selftest $$name: reports \"$$message\""; \
	done
