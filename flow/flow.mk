PART_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME   ?= /opt/orfs/flow
PART_WORK   ?= $(PART_ROOT)/build/dqs_part
PART_CORES  ?= 4
PART_RESULTS = $(PART_WORK)/results/asap7/dqs_part/base
PART_PLACED_ODB = $(PART_RESULTS)/3_place.odb

# SOURCES
# The file list of designs/dqs_part.json, or else the RTL without the top's own units,
# packages first.
PART_DESIGN_JSON := $(PART_ROOT)/designs/dqs_part.json
PART_TOP_UNITS   := dqs_top dqs_qs_in dqs_cmd_fifo dqs_dq_out dqs_egress dqs_shaper dqs_axi \
                    dqs_regs dqs_rf_64x64 dqs_sync
ifneq ($(wildcard $(PART_DESIGN_JSON)),)
PART_VERILOG_FILES ?= $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print(" ".join(sys.argv[2] + "/" + f for f in d["files"]))' $(PART_DESIGN_JSON) $(PART_ROOT))
PART_VERILOG_DEFINES ?= $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print(" ".join("-D" + f for f in (d.get("defines") or [])))' $(PART_DESIGN_JSON))
else
PART_RTL := $(filter-out $(patsubst %,$(PART_ROOT)/rtl/%.sv,$(PART_TOP_UNITS)), \
              $(wildcard $(PART_ROOT)/rtl/*.sv))
PART_VERILOG_FILES ?= $(filter %_pkg.sv,$(PART_RTL)) $(filter-out %_pkg.sv,$(PART_RTL))
PART_VERILOG_DEFINES ?=
endif

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has
# no scan twin.
PART_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# ORFS reads copies of the RTL and constraints that are rewritten only when their content
# changes, since it follows file dates and a fresh checkout dates every file anew.
PART_SOURCES := $(PART_WORK)/sources
PART_CONSTRAINT_FILES := $(wildcard $(PART_ROOT)/constraints/dqs_part.*.sdc)
PART_SOURCE_FILES = $(addprefix $(PART_SOURCES)/,$(notdir $(PART_VERILOG_FILES)))

PART_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PART_ROOT)/flow/dqs_part/config.mk \
  WORK_HOME=$(PART_WORK) \
  NUM_CORES=$(PART_CORES) \
  DONT_USE_CELLS='$(PART_DONT_USE)' \
  PART_VERILOG_FILES='$(PART_SOURCE_FILES)' \
  PART_VERILOG_DEFINES='$(PART_VERILOG_DEFINES)' \
  PART_CONSTRAINTS=$(PART_SOURCES)

.PHONY: part-sources
part-sources:
	@mkdir -p $(PART_SOURCES)
	@for file in $(PART_VERILOG_FILES) $(PART_CONSTRAINT_FILES); do \
	  cmp -s $$file $(PART_SOURCES)/$$(basename $$file) || cp $$file $(PART_SOURCES)/; \
	done

# STAGES
.PHONY: part-synth part-floorplan part-place part-cts part-grt part-route part-final part-views

# A change of settings, hooks or constraints clears the results of the stage that it belongs
# to and of every later stage: the files of the clock tree, routing and final stages carry
# their stage's name, and everything else in flow/dqs_part belongs to synthesis through
# placement. Each stamp follows a checksum file that is rewritten only when the content of its
# files changes, so that a fresh checkout with new file dates keeps the results.
PART_FLOW := $(PART_ROOT)/flow/dqs_part
PART_LOGS  = $(PART_WORK)/logs/asap7/dqs_part/base
PART_REPORTS = $(PART_WORK)/reports/asap7/dqs_part/base
PART_CTS_SETTINGS   := $(wildcard $(PART_FLOW)/cts*)
PART_ROUTE_SETTINGS := $(wildcard $(PART_FLOW)/route*)
PART_FINAL_SETTINGS := $(wildcard $(PART_FLOW)/final*)
PART_VIEW_SETTINGS  := $(wildcard $(PART_FLOW)/views*) $(PART_FLOW)/save_picture.tcl
PART_SETTINGS := $(filter-out $(PART_CTS_SETTINGS) $(PART_ROUTE_SETTINGS) $(PART_FINAL_SETTINGS) \
                   $(PART_VIEW_SETTINGS),$(wildcard $(PART_FLOW)/*)) $(PART_CONSTRAINT_FILES)

# The options on the ORFS command line are kept with the settings, with paths from the
# project's root.
PART_OPTIONS = $(PART_DONT_USE) | $(PART_VERILOG_DEFINES) | \
  $(patsubst $(PART_ROOT)/%,%,$(PART_VERILOG_FILES))

.PHONY: part-checksums
part-checksums:
	@mkdir -p $(PART_WORK)
	@{ echo '$(PART_OPTIONS)'; md5sum $(PART_SETTINGS) | sed 's| $(PART_ROOT)/| |'; } | \
	  cmp -s - $(PART_WORK)/settings.sum || \
	  { echo '$(PART_OPTIONS)'; md5sum $(PART_SETTINGS) | sed 's| $(PART_ROOT)/| |'; } > $(PART_WORK)/settings.sum
	@for stage in cts route final; do \
	  case $$stage in \
	    cts) files="$(PART_CTS_SETTINGS)";; \
	    route) files="$(PART_ROUTE_SETTINGS)";; \
	    final) files="$(PART_FINAL_SETTINGS)";; \
	  esac; \
	  { echo $$stage; test -z "$$files" || md5sum $$files | sed 's| $(PART_ROOT)/| |'; } | \
	    cmp -s - $(PART_WORK)/$$stage.sum || \
	    { echo $$stage; test -z "$$files" || md5sum $$files | sed 's| $(PART_ROOT)/| |'; } > $(PART_WORK)/$$stage.sum; \
	  test -z "$$files" || touch -r $(PART_WORK)/$$stage.sum $$files; \
	done
	@touch -r $(PART_WORK)/settings.sum $(PART_SETTINGS)

# ORFS also follows the dates of the hooks that it is given, and a fresh checkout dates them
# anew, so the floorplan of part-route-7's results ran again in a new checkout. Each file
# therefore takes the date of its checksum file, which changes only with the content.

# With a recipe, even one that does nothing, make reads the dates of the checksum files again
# after the checksums have run. Without one, a change restarted its stage one call of make late.
$(PART_WORK)/settings.sum $(PART_WORK)/cts.sum $(PART_WORK)/route.sum $(PART_WORK)/final.sum: part-checksums
	@:

$(PART_WORK)/settings.stamp: $(PART_WORK)/settings.sum
	rm -rf $(PART_WORK)/results $(PART_WORK)/logs $(PART_WORK)/objects $(PART_WORK)/reports
	mkdir -p $(PART_WORK)
	touch $@

# part_clear removes the results, logs and reports of the stages whose numbers are given.
part_clear = for stage in $(1); do \
  rm -rf $(PART_RESULTS)/$${stage}_* $(PART_LOGS)/$${stage}_* $(PART_REPORTS)/$${stage}_*; done

$(PART_WORK)/cts.stamp: $(PART_WORK)/settings.stamp $(PART_WORK)/cts.sum
	$(call part_clear,4 5 6)
	rm -f $(PART_RESULTS)/route.guide
	touch $@

$(PART_WORK)/route.stamp: $(PART_WORK)/cts.stamp $(PART_WORK)/route.sum
	$(call part_clear,5 6)
	rm -f $(PART_RESULTS)/route.guide
	touch $@

$(PART_WORK)/final.stamp: $(PART_WORK)/route.stamp $(PART_WORK)/final.sum
	$(call part_clear,6)
	touch $@

part-synth: $(PART_WORK)/settings.stamp part-sources
	@test -n "$(strip $(PART_VERILOG_FILES))" || { echo "No RTL for dqs_part"; exit 1; }
	$(PART_ORFS) synth

part-floorplan: part-synth
	$(PART_ORFS) floorplan

part-place: part-floorplan
	$(PART_ORFS) place
	PART_PICTURE_ODB=$(PART_PLACED_ODB) PART_PICTURE=$(PART_WORK)/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash -threads $(PART_CORES) \
	  $(PART_ROOT)/flow/dqs_part/save_picture.tcl > $(PART_WORK)/placed_picture.log 2>&1

part-cts: part-place $(PART_WORK)/cts.stamp
	$(PART_ORFS) cts

# Global routing alone, to judge overflow and slack before the detailed route.
part-grt: part-cts $(PART_WORK)/route.stamp
	$(PART_ORFS) grt

part-route: part-grt
	$(PART_ORFS) route

PART_FINAL_ODB = $(PART_RESULTS)/6_final.odb

# ORFS merges the GDS again on every call of finish, since a phony target is among its inputs,
# so finish is called only when the GDS is missing or older than the final DEF.
part-final: part-route $(PART_WORK)/final.stamp
	$(PART_ORFS) $(PART_LOGS)/6_report.log
	test -f $(PART_RESULTS)/6_final.gds -a $(PART_RESULTS)/6_final.gds -nt $(PART_RESULTS)/6_final.def || \
	  $(PART_ORFS) finish
	PART_PICTURE_ODB=$(PART_FINAL_ODB) PART_PICTURE=$(PART_WORK)/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash -threads $(PART_CORES) \
	  $(PART_ROOT)/flow/dqs_part/save_picture.tcl > $(PART_WORK)/final_picture.log 2>&1
	@test -s $(PART_WORK)/final.png || { echo "part-final: no picture written"; exit 1; }

# SIGNED DATABASE
# The views, the top's GDS, the scan and well checks and sign-off take one variant of the routed
# partition: repair after the ECO of flow/repair.mk (make part-repair), the signed variant since
# part-signoff-7, or base as the route left it (PART_VARIANT=base).
PART_VARIANT ?= repair
PART_SIGNED_RESULTS = $(PART_WORK)/results/asap7/dqs_part/$(PART_VARIANT)

# TIMING VIEWS
# One openroad session a corner, since with several corners loaded every view gets the slow
# corner's clock to output. The top is built on the views of base, so the views of any other
# variant go into a folder of their own and leave the top's settings as they are.
PART_VIEWS = $(PART_WORK)/views$(if $(filter-out base,$(PART_VARIANT)),_$(PART_VARIANT))
PART_VIEW_CORNERS := ss:WC tt:TC ff:BC
PART_VIEW_FILES = $(PART_VIEWS)/dqs_part.lef \
  $(foreach corner,$(PART_VIEW_CORNERS),$(PART_VIEWS)/dqs_part_$(word 1,$(subst :, ,$(corner))).lib)

part-views: part-final
	@test -s $(PART_SIGNED_RESULTS)/6_final.odb || { echo "part-views: no $(PART_VARIANT) database, run make part-repair"; exit 1; }
	mkdir -p $(PART_VIEWS)
	rm -f $(PART_VIEW_FILES)
	set -e; for pair in $(PART_VIEW_CORNERS); do \
	  $(PART_ORFS) CORNER=$${pair##*:} RUN_SCRIPT=$(PART_FLOW)/views.tcl \
	    RUN_LOG_NAME_STEM=views_$${pair%%:*} PART_VIEW_CORNER=$${pair%%:*} PART_VIEWS=$(PART_VIEWS) \
	    PART_FINAL_ODB=$(PART_SIGNED_RESULTS)/6_final.odb PART_FINAL_SPEF=$(PART_SIGNED_RESULTS)/6_final.spef \
	    'PART_VIEW_LIBS=$$(LIB_FILES)' run; \
	done
	@for view in $(PART_VIEW_FILES); do \
	  test -s $$view || { echo "part-views: $$view was not written"; exit 1; }; \
	done
	@for view in $(filter %.lib,$(PART_VIEW_FILES)); do \
	  grep -q 'cell ("dqs_part")' $$view || { echo "part-views: no dqs_part cell in $$view"; exit 1; }; \
	done
	@grep -q '^MACRO dqs_part' $(PART_VIEWS)/dqs_part.lef || { echo "part-views: no dqs_part macro in the LEF"; exit 1; }
	@echo "Partition views in $(PART_VIEWS), from the routed database ($(PART_VARIANT))"

# HAND-OFF FILES
# Beside the timing views: netlist, SPEF of each corner, the SDC of each mode and the GDS.
PART_HANDOFF_FILES = $(addprefix $(PART_VIEWS)/dqs_part,.v .gds _ss.spef _tt.spef _ff.spef _func.sdc _shift.sdc)

.PHONY: part-handoff

part-handoff:
	@test -s $(PART_SIGNED_RESULTS)/6_final.odb || { echo "part-handoff: no $(PART_VARIANT) database"; exit 1; }
	mkdir -p $(PART_VIEWS)
	rm -f $(PART_HANDOFF_FILES)
	set -e; for mode in func shift; do \
	  $(PART_ORFS) RUN_SCRIPT=$(PART_FLOW)/views_handoff.tcl RUN_LOG_NAME_STEM=handoff_$$mode \
	    PART_VIEW_MODE=$$mode PART_VIEWS=$(PART_VIEWS) \
	    PART_FINAL_ODB=$(PART_SIGNED_RESULTS)/6_final.odb PART_FINAL_SPEF=$(PART_SIGNED_RESULTS)/6_final.spef \
	    'PART_VIEW_LIBS=$$(LIB_FILES)' run; \
	done
	cp $(PART_SIGNED_RESULTS)/6_final.gds $(PART_VIEWS)/dqs_part.gds
	@for file in $(PART_HANDOFF_FILES); do \
	  test -s $$file || { echo "part-handoff: $$file was not written"; exit 1; }; \
	done
	@echo "Partition hand-off files in $(PART_VIEWS), from the routed database ($(PART_VARIANT))"

# FLOORPLAN CHECK
.PHONY: check-floorplan check-floorplan-selftest

PART_CHECK = PART_ODB=$(PART_PLACED_ODB) \
  PART_SYNTH_ODB=$(PART_RESULTS)/1_synth.odb \
  openroad -exit -no_init -no_splash -threads $(PART_CORES) $(PART_ROOT)/scripts/check_floorplan.tcl

check-floorplan:
	PART_CONFIG=$(PART_ROOT)/flow/dqs_part/config.mk $(PART_CHECK)

# A settings file with a wrong utilization and a wrong top layer must fail both checks, and a
# copy of the placed partition with one macro turned and another off its tracks must fail the
# orientation and pin track checks.
PART_SELFTEST_LOG = $(PART_WORK)/check_floorplan_selftest.log
PART_TURNED_ODB = $(PART_WORK)/check_floorplan_turned.odb

check-floorplan-selftest:
	@mkdir -p $(PART_WORK)
	@PART_CONFIG=$(PART_ROOT)/tests/cases/floorplan/wrong_settings.mk $(PART_CHECK) \
	  > $(PART_SELFTEST_LOG) 2>&1; status=$$?; \
	cat $(PART_SELFTEST_LOG); \
	if [ $$status -ne 1 ]; then echo "SELFTEST FAIL: exit $$status, not 1"; exit 1; fi; \
	for check in utilization routing_layers; do \
	  grep -q "^FAIL $$check" $(PART_SELFTEST_LOG) || \
	    { echo "SELFTEST FAIL: no failure of $$check"; exit 1; }; \
	done
	@PART_ODB=$(PART_PLACED_ODB) PART_TURNED_ODB=$(PART_TURNED_ODB) \
	  openroad -exit -no_init -no_splash $(PART_ROOT)/tests/cases/floorplan/turned_macro.tcl \
	  > $(PART_WORK)/check_floorplan_turned.log 2>&1
	@PART_CONFIG=$(PART_ROOT)/flow/dqs_part/config.mk PART_ODB=$(PART_TURNED_ODB) \
	  PART_SYNTH_ODB=$(PART_RESULTS)/1_synth.odb \
	  openroad -exit -no_init -no_splash -threads $(PART_CORES) $(PART_ROOT)/scripts/check_floorplan.tcl \
	  > $(PART_SELFTEST_LOG) 2>&1; status=$$?; \
	grep "^FAIL\|^check_floorplan" $(PART_SELFTEST_LOG); \
	if [ $$status -ne 1 ]; then echo "SELFTEST FAIL: exit $$status, not 1"; exit 1; fi; \
	for check in macro_orientation macro_pin_tracks; do \
	  grep -q "^FAIL $$check" $(PART_SELFTEST_LOG) || \
	    { echo "SELFTEST FAIL: no failure of $$check"; exit 1; }; \
	done
	@echo "SELFTEST PASS: wrong settings, a turned macro and an off-track macro were refused"
