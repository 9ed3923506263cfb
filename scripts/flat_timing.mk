FLAT_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLAT_WORK    := $(FLAT_ROOT)/build/flat_timing
FLAT_THREADS ?= 4
FLAT_MODES   ?= func shift
FLAT_CORNERS ?= SS FF

# INPUTS
# FLAT_INPUTS=estimates times the partition at global route and the top at placement, from the
# netlists and SPEF that flat-timing-estimates writes.
FLAT_INPUTS ?= final
FLAT_PART_RESULTS := $(FLAT_ROOT)/build/dqs_part/results/asap7/dqs_part/base
FLAT_TOP_RESULTS  := $(FLAT_ROOT)/build/dqs_top/results/asap7/dqs_top/base
FLAT_ESTIMATES    := $(FLAT_ROOT)/build/flat_timing/estimates
FLAT_PART_ODB     ?= $(FLAT_PART_RESULTS)/5_1_grt.odb
FLAT_TOP_ODB      ?= $(FLAT_TOP_RESULTS)/3_place.odb

ifeq ($(FLAT_INPUTS),estimates)
FLAT_PART_NETLIST ?= $(FLAT_ESTIMATES)/dqs_part.v
FLAT_PART_SPEF    ?= $(FLAT_ESTIMATES)/dqs_part.spef
FLAT_TOP_NETLIST  ?= $(FLAT_ESTIMATES)/dqs_top.v
FLAT_TOP_SPEF     ?= $(FLAT_ESTIMATES)/dqs_top.spef
else
# The netlists and the parasitics of each corner that the sign-off runs of both levels write.
# CORNER in a path stands for SS or FF.
FLAT_SIGNOFF      := $(FLAT_ROOT)/build/signoff
FLAT_PART_NETLIST ?= $(FLAT_SIGNOFF)/dqs_part/layout/final.v
FLAT_PART_SPEF    ?= $(FLAT_SIGNOFF)/dqs_part/parasitics/CORNER.spef
FLAT_TOP_NETLIST  ?= $(FLAT_SIGNOFF)/dqs_top/layout/final.v
FLAT_TOP_SPEF     ?= $(FLAT_SIGNOFF)/dqs_top/parasitics/CORNER.spef
endif
FLAT_FUNC_SDC  ?= $(FLAT_ROOT)/constraints/dqs_top.func.sdc
FLAT_SHIFT_SDC ?= $(FLAT_ROOT)/constraints/dqs_top.shift.sdc

# LIBERTY
# The platform's WC and BC lists for LVT, RVT and SLVT. The register files have a typical view only.
FLAT_LIBRARY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
flat_corner_libs = $(foreach vt,L R SL,$(addprefix $(FLAT_LIBRARY_DIR)/asap7sc7p5t_, \
  AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  OA_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz))
FLAT_MACRO_LIBS := $(addprefix $(FLAT_LIBRARY_DIR)/,fakeregfile_32x46.lib fakeregfile_128x64.lib \
  fakeregfile_64x64.lib)

FLAT_UNANNOTATED_MAX ?= 10

# One sta session for each corner and mode. A corner has a session of its own because several
# corners in one session mix generated-clock latencies. A mode has one because the SDC's input
# delays carry reference pins, which OpenSTA can't unset for the next mode.
flat_session = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SDC=$(3) \
  FLAT_LIBERTY="$(call flat_corner_libs,$(1)) $(FLAT_MACRO_LIBS)" \
  FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) FLAT_PART_SPEF=$(subst CORNER,$(1),$(FLAT_PART_SPEF)) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(subst CORNER,$(1),$(FLAT_TOP_SPEF)) \
  FLAT_INPUTS=$(FLAT_INPUTS) FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX) \
  FLAT_REPORT=$(4) \
  sta -no_init -no_splash -threads $(FLAT_THREADS) -exit $(FLAT_ROOT)/scripts/flat_timing.tcl

.PHONY: flat-timing flat-timing-estimates flat-timing-selftest

# FLAT TIMING
# Each session is a target of its own, so that make -j4 FLAT_THREADS=1 runs them side by side.
FLAT_SESSIONS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(mode).$(corner)))

flat-timing: $(addprefix flat-session-,$(FLAT_SESSIONS))
	@failed=0; \
	for session in $(FLAT_SESSIONS); do \
	  mode=$${session%.*}; corner=$${session#*.}; log=$(FLAT_WORK)/$$session.log; \
	  summary=$$(grep -s "^flat_timing $$mode $$corner: " $$log); \
	  status=$$(cat $(FLAT_WORK)/$$session.status 2>/dev/null); \
	  if [ -z "$$summary" ]; then \
	    echo "flat_timing $$mode $$corner: FAIL (exit $${status:-unknown} and no summary, see $$log)"; failed=1; \
	  else \
	    echo "$$summary"; \
	    case "$$summary" in *" PASS") [ "$$status" = 0 ] || failed=1 ;; *) failed=1 ;; esac; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "FLAT TIMING PASS"; else echo "FLAT TIMING FAIL"; exit 1; fi

flat-session-%:
	@mkdir -p $(FLAT_WORK)
	@session=$*; mode=$${session%.*}; corner=$${session#*.}; \
	sdc=$(FLAT_FUNC_SDC); [ $$mode = shift ] && sdc=$(FLAT_SHIFT_SDC); \
	cd $(FLAT_ROOT) && { time $(call flat_session,$${corner},$${mode},$${sdc},$(FLAT_WORK)/$$session.rpt) ; } \
	  > $(FLAT_WORK)/$$session.log 2>&1; \
	echo $$? > $(FLAT_WORK)/$$session.status

# ESTIMATES
# Netlists and SPEF from the partition's global route and the top's placement, until both levels
# are routed. Cells without a Liberty view (taps) stay out of the netlists, as in the flow's final
# netlist.
FLAT_PHYSICAL_ONLY := 'set physical {}' \
  'foreach lib [[ord::get_db] getLibs] { foreach master [$$lib getMasters] {' \
  '  if {![llength [get_lib_cells -quiet */[$$master getName]]]} { lappend physical [$$master getName] }' \
  '} }'

flat-timing-estimates:
	@mkdir -p $(FLAT_ESTIMATES)
	@test -f $(FLAT_PART_ODB) || { echo "flat-timing-estimates: $(FLAT_PART_ODB) is missing"; exit 1; }
	@test -f $(FLAT_TOP_ODB) || { echo "flat-timing-estimates: $(FLAT_TOP_ODB) is missing"; exit 1; }
	printf '%s\n' \
	  'foreach library {$(call flat_corner_libs,SS) $(FLAT_MACRO_LIBS)} { read_liberty $$library }' \
	  'read_db $(FLAT_PART_ODB)' \
	  'source $(FLOW_HOME)/platforms/asap7/setRC.tcl' \
	  'estimate_parasitics -global_routing -spef_file $(FLAT_ESTIMATES)/dqs_part.spef' \
	  $(FLAT_PHYSICAL_ONLY) 'write_verilog -remove_cells $$physical $(FLAT_ESTIMATES)/dqs_part.v' \
	  | openroad -exit -no_init -no_splash -threads $(FLAT_THREADS) > $(FLAT_ESTIMATES)/dqs_part.log 2>&1
	printf '%s\n' \
	  'foreach library {$(call flat_corner_libs,SS) $(FLAT_MACRO_LIBS)} { read_liberty $$library }' \
	  'read_liberty $(FLAT_ROOT)/build/part_abstract/dqs_part_placed_slow.lib' \
	  'read_db $(FLAT_TOP_ODB)' \
	  'source $(FLAT_ROOT)/flow/top/layer_rc.tcl' \
	  'estimate_parasitics -placement -spef_file $(FLAT_ESTIMATES)/dqs_top.spef' \
	  $(FLAT_PHYSICAL_ONLY) 'write_verilog -remove_cells $$physical $(FLAT_ESTIMATES)/dqs_top.v' \
	  | PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    openroad -exit -no_init -no_splash -threads $(FLAT_THREADS) > $(FLAT_ESTIMATES)/dqs_top.log 2>&1
	@for file in dqs_part.v dqs_part.spef dqs_top.v dqs_top.spef; do \
	  test -s $(FLAT_ESTIMATES)/$$file || { echo "flat-timing-estimates: $$file was not written"; exit 1; }; \
	done
	@echo "Estimates in $(FLAT_ESTIMATES): partition at global route, top at placement"

# SELFTEST
# Each case must fail with its own message: a SPEF that is not there, a partition netlist that
# doesn't link, a partition SPEF with the clock net alone, clk at 300 ps, and a 100 ps slew limit.
FLAT_CASES    := $(FLAT_ROOT)/tests/cases/flat_timing
FLAT_SELFTEST := $(FLAT_ROOT)/build/flat_timing/selftest

flat-timing-selftest:
	@mkdir -p $(FLAT_SELFTEST)
	@for case in \
	    "missing_spef|missing file $(FLAT_CASES)/absent.spef|FLAT_PART_SPEF=$(FLAT_CASES)/absent.spef" \
	    "wrong_module|link error|FLAT_PART_NETLIST=$(FLAT_CASES)/wrong_module.v" \
	    "clock_only_spef|not fully annotated|FLAT_PART_SPEF=$(FLAT_CASES)/clock_only.spef" \
	    "short_period|negative setup slack|FLAT_FUNC_SDC=$(FLAT_CASES)/short_period.sdc" \
	    "tight_slew|slew inside the partitions|FLAT_FUNC_SDC=$(FLAT_CASES)/tight_slew.sdc"; do \
	  IFS='|' read name message override <<< "$$case"; \
	  log=$(FLAT_SELFTEST)/$$name.log; \
	  if $(MAKE) --no-print-directory -f $(FLAT_ROOT)/Makefile flat-timing FLAT_CORNERS=SS FLAT_MODES=func \
	      FLAT_WORK=$(FLAT_SELFTEST)/$$name $$override > $$log 2>&1; then \
	    echo "SELFTEST FAIL $$name: flat timing passed"; exit 1; \
	  fi; \
	  grep -q "^flat_timing func SS: .*$$message" $$log || \
	    { echo "SELFTEST FAIL $$name: no '$$message' in $$log"; exit 1; }; \
	  echo "SELFTEST PASS $$name: $$(grep -m1 '^flat_timing' $$log)"; \
	done
