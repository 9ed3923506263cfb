TOP_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME     ?= /opt/orfs/flow
THREADS       ?= 4

TOP_WORK      := $(TOP_ROOT)/build/dqs_top
TOP_RESULTS   := $(TOP_WORK)/results/asap7/dqs_top/base
TOP_SYNTH_NETLIST := $(TOP_RESULTS)/1_2_yosys.v

# The views and sign-off take one variant of the routed top: repair, the signed one, after the ECO
# of flow/repair.mk (make top-repair, top-repair-2), or base as the route left it.
TOP_VARIANT ?= repair
TOP_SIGNED_RESULTS = $(TOP_WORK)/results/asap7/dqs_top/$(TOP_VARIANT)
TOP_PLACED_ODB    := $(TOP_RESULTS)/3_place.odb

# The top's own units and the package and clock gate that it shares with the partition. The
# partition's RTL stays out, since dqs_part is read from its Liberty view.
TOP_UNITS := dqs_pkg dqs_clock_gate dqs_sync dqs_qs_in dqs_cmd_fifo dqs_rf_64x64 dqs_dq_out \
             dqs_egress dqs_shaper dqs_axi dqs_regs dqs_top
TOP_VERILOG_FILES ?= $(wildcard $(patsubst %,$(TOP_ROOT)/rtl/%.sv,$(TOP_UNITS)))

# ORFS reads copies of the RTL and constraints that are rewritten only when their content
# changes, since it follows file dates and a fresh checkout dates every file anew.
TOP_SOURCES := $(TOP_WORK)/sources
TOP_CONSTRAINT_FILES := $(wildcard $(TOP_ROOT)/constraints/dqs_top.*.sdc)
TOP_SOURCE_FILES = $(addprefix $(TOP_SOURCES)/,$(notdir $(TOP_VERILOG_FILES)))
TOP_POWER_SOURCES ?= $(TOP_WORK)/power_sources.toml

# PARTITION VIEWS
# TOP_PART_SOURCE picks the views of dqs_part that the top is built on. With routed, the default,
# they are those that make part-views writes from the routed partition, and the partition's GDS
# is merged into the top's. With placed, they are the estimates that top-abstract writes from the
# partition before it is routed, for work on the top in the meantime, and the top's GDS leaves
# the partition empty:
#   make top-final TOP_PART_SOURCE=placed
# A change of source reruns the top from synthesis.
TOP_PART_SOURCE ?= routed

# The estimates are written from the partition's clock tree database when there is one. The
# placed database has no tree, and its clock pin (1.1 pF) sent the top's tree builder after it
# with 370 delay buffers and 3.5 ns of insertion.
TOP_PART_VIEWS    := $(TOP_ROOT)/build/part_abstract
TOP_PART_ODB      ?= $(firstword $(wildcard $(PART_RESULTS)/4_cts.odb) $(PART_PLACED_ODB))
TOP_PART_CONFIG   ?= $(TOP_ROOT)/flow/dqs_part/config.mk
TOP_PART_CORNERS  := slow:WC fast:BC typ:TC
TOP_PLACED_LEF    := $(TOP_PART_VIEWS)/dqs_part_placed.lef
TOP_PLACED_LIBS   := $(foreach corner,$(TOP_PART_CORNERS),$(TOP_PART_VIEWS)/dqs_part_placed_$(word 1,$(subst :, ,$(corner))).lib)

TOP_ROUTED_VIEWS  := $(TOP_ROOT)/build/dqs_part/views
TOP_ROUTED_FILES  := $(TOP_ROUTED_VIEWS)/dqs_part.lef $(TOP_ROUTED_VIEWS)/dqs_part_ss.lib \
                     $(TOP_ROUTED_VIEWS)/dqs_part_tt.lib $(TOP_ROUTED_VIEWS)/dqs_part_ff.lib
# The top is built on the views of the routed partition as the route left it (base), which
# every variant of it shares in outline and pins. Its GDS takes the signed variant's layout.
TOP_ROUTED_ODB    := $(TOP_ROOT)/build/dqs_part/results/asap7/dqs_part/base/6_final.odb

ifeq ($(TOP_PART_SOURCE),routed)
TOP_PART_LEF      := $(TOP_ROUTED_VIEWS)/dqs_part.lef
TOP_PART_SLOW_LIB := $(TOP_ROUTED_VIEWS)/dqs_part_ss.lib
TOP_PART_FAST_LIB := $(TOP_ROUTED_VIEWS)/dqs_part_ff.lib
TOP_PART_TYPICAL_LIB := $(TOP_ROUTED_VIEWS)/dqs_part_tt.lib
TOP_PART_GDS      := $(TOP_ROOT)/build/dqs_part/results/asap7/dqs_part/$(PART_VARIANT)/6_final.gds
TOP_PART_FILES    := $(TOP_ROUTED_FILES)
else ifeq ($(TOP_PART_SOURCE),placed)
TOP_PART_LEF      := $(TOP_PLACED_LEF)
TOP_PART_SLOW_LIB := $(TOP_PART_VIEWS)/dqs_part_placed_slow.lib
TOP_PART_FAST_LIB := $(TOP_PART_VIEWS)/dqs_part_placed_fast.lib
TOP_PART_TYPICAL_LIB := $(TOP_PART_VIEWS)/dqs_part_placed_typ.lib
TOP_PART_GDS      :=
TOP_PART_FILES    := $(TOP_PLACED_LEF) $(TOP_PLACED_LIBS)
else
$(error TOP_PART_SOURCE is '$(TOP_PART_SOURCE)', not routed or placed)
endif

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has no
# scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# TOP_ROUTE_END_ITER stops the detailed route after that pass, counted from 0, with the violations
# left in the database for make top-route-clean. Pass 4 stalled in top-route-7 and top-route-8, and
# top-route-12 came to 50 markers after pass 3. An empty value lets the router run to its end.
TOP_ROUTE_END_ITER ?= 3
TOP_ROUTE_ARGS = $(if $(TOP_ROUTE_END_ITER),DETAILED_ROUTE_ARGS='-droute_end_iter $(TOP_ROUTE_END_ITER) -verbose 1 -drc_report_iter_step 1')

TOP_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(TOP_ROUTE_ARGS) \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/top/config.mk WORK_HOME=$(TOP_WORK) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' \
  TOP_VERILOG_FILES="$(TOP_SOURCE_FILES)" TOP_CONSTRAINTS=$(TOP_SOURCES) TOP_PART_LEF=$(TOP_PART_LEF) \
  TOP_PART_SLOW_LIB=$(TOP_PART_SLOW_LIB) TOP_PART_FAST_LIB=$(TOP_PART_FAST_LIB) \
  TOP_PART_GDS=$(TOP_PART_GDS) TOP_POWER_SOURCES=$(TOP_POWER_SOURCES)

.PHONY: top-abstract top-synth top-floorplan top-place top-check-floorplan top-check-place \
  top-check-selftest top-cts top-grt top-route top-route-clean top-final top-views top-clean

# ABSTRACT
# One openroad session a corner: with several corners loaded, the fast view gets the slow
# clock-to-output.
top-abstract:
	@test -n "$(TOP_PART_ODB)" || { echo "top-abstract: PART_PLACED_ODB is not set"; exit 1; }
	@test -f "$(TOP_PART_ODB)" || { echo "top-abstract: $(TOP_PART_ODB) is missing, run the partition to placement first"; exit 1; }
	mkdir -p $(TOP_PART_VIEWS)
	rm -f $(TOP_PLACED_LEF) $(TOP_PLACED_LIBS)
	set -e; for pair in $(TOP_PART_CORNERS); do \
	  corner=$${pair%%:*}; \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_PART_CONFIG) \
	    WORK_HOME=$(TOP_PART_VIEWS) NUM_CORES=$(THREADS) CORNER=$${pair##*:} \
	    RUN_SCRIPT=$(TOP_ROOT)/flow/top/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    PART_CORNER=$$corner PART_PLACED_ODB=$(TOP_PART_ODB) \
	    PART_CLOCK_TREE=$(if $(filter %/4_cts.odb,$(TOP_PART_ODB)),1,0) \
	    PART_MODEL_SDC=$(TOP_ROOT)/flow/top/part_model.sdc PART_ABSTRACT_DIR=$(TOP_PART_VIEWS) \
	    'PART_CORNER_LIBS=$$(LIB_FILES)' run; \
	done
	@for view in $(TOP_PLACED_LEF) $(TOP_PLACED_LIBS); do \
	  test -s $$view || { echo "top-abstract: $$view was not written"; exit 1; }; \
	done
	@grep -q 'cell ("dqs_part")' $(TOP_PART_VIEWS)/dqs_part_placed_slow.lib || { echo "top-abstract: no dqs_part cell in the slow view"; exit 1; }
	@echo "Partition views in $(TOP_PART_VIEWS), from $(notdir $(TOP_PART_ODB)): estimates until the partition is routed"

$(TOP_PLACED_LEF) $(TOP_PLACED_LIBS) &: $(wildcard $(TOP_PART_ODB))
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/Makefile top-abstract

$(TOP_ROUTED_FILES) &: $(wildcard $(TOP_ROUTED_ODB))
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/Makefile part-views PART_VARIANT=base

# RESTARTS
# ORFS follows the RTL itself. A change of settings, hooks, constraints or partition views clears
# the results of the stage that it belongs to and of every later stage. The files of the clock
# tree, routing and final stages carry their stage's name. Checks and pictures read results and
# change none, and everything else in flow/top belongs to synthesis through placement. Each stamp
# follows a checksum file that is rewritten only when the content of its files changes, so that a
# fresh checkout with new file dates keeps the results.
TOP_FLOW    := $(TOP_ROOT)/flow/top
TOP_LOGS     = $(TOP_WORK)/logs/asap7/dqs_top/base
TOP_REPORTS  = $(TOP_WORK)/reports/asap7/dqs_top/base
TOP_CTS_SETTINGS   := $(wildcard $(TOP_FLOW)/cts*)
# The clean route repairs a routed database and is not a setting of the route stage, so a change
# to it must not throw that database away.
TOP_CLEAN_SCRIPT   := $(TOP_FLOW)/route_clean.tcl
TOP_ROUTE_SETTINGS := $(filter-out $(TOP_CLEAN_SCRIPT),$(wildcard $(TOP_FLOW)/route*))
TOP_FINAL_SETTINGS := $(wildcard $(TOP_FLOW)/final*)
TOP_VIEW_SETTINGS  := $(wildcard $(TOP_FLOW)/views*)
TOP_READERS := $(addprefix $(TOP_FLOW)/,check_constraints.tcl selftest_layout.tcl placed_boxes.tcl \
                 placed_png.py report_stage.tcl)
TOP_SETTINGS := $(filter-out $(TOP_CTS_SETTINGS) $(TOP_ROUTE_SETTINGS) $(TOP_FINAL_SETTINGS) \
                  $(TOP_VIEW_SETTINGS) $(TOP_READERS) $(TOP_CLEAN_SCRIPT),$(wildcard $(TOP_FLOW)/*)) \
                $(wildcard $(TOP_ROOT)/constraints/dqs_top.*.sdc)

# The options on the ORFS command line and the partition views are summed with the settings.
# The views are made by rules of their own, so they are named as prerequisites too.
TOP_OPTIONS = $(TOP_DONT_USE) | $(TOP_PART_SOURCE) | $(patsubst $(TOP_ROOT)/%,%,$(TOP_VERILOG_FILES))
top_sum = { echo '$(1)'; test -z "$(strip $(2))" || md5sum $(2) | sed 's| $(TOP_ROOT)/| |'; }

.PHONY: top-checksums
top-checksums: $(TOP_PART_FILES)
	@mkdir -p $(TOP_WORK)
	@$(call top_sum,$(TOP_OPTIONS),$(TOP_SETTINGS) $(TOP_PART_FILES)) | cmp -s - $(TOP_WORK)/settings.sum || \
	  $(call top_sum,$(TOP_OPTIONS),$(TOP_SETTINGS) $(TOP_PART_FILES)) > $(TOP_WORK)/settings.sum
	@$(call top_sum,cts,$(TOP_CTS_SETTINGS)) | cmp -s - $(TOP_WORK)/cts.sum || \
	  $(call top_sum,cts,$(TOP_CTS_SETTINGS)) > $(TOP_WORK)/cts.sum
	@$(call top_sum,route,$(TOP_ROUTE_SETTINGS)) | cmp -s - $(TOP_WORK)/route.sum || \
	  $(call top_sum,route,$(TOP_ROUTE_SETTINGS)) > $(TOP_WORK)/route.sum
	@$(call top_sum,final,$(TOP_FINAL_SETTINGS)) | cmp -s - $(TOP_WORK)/final.sum || \
	  $(call top_sum,final,$(TOP_FINAL_SETTINGS)) > $(TOP_WORK)/final.sum
	@touch -r $(TOP_WORK)/settings.sum $(TOP_SETTINGS)
	@test -z "$(strip $(TOP_CTS_SETTINGS))" || touch -r $(TOP_WORK)/cts.sum $(TOP_CTS_SETTINGS)
	@test -z "$(strip $(TOP_ROUTE_SETTINGS))" || touch -r $(TOP_WORK)/route.sum $(TOP_ROUTE_SETTINGS)
	@test -z "$(strip $(TOP_FINAL_SETTINGS))" || touch -r $(TOP_WORK)/final.sum $(TOP_FINAL_SETTINGS)

# ORFS follows the dates of its hooks, so each takes the date of its checksum file, as in the
# partition's flow.

# With a recipe, even one that does nothing, make reads the dates of the checksum files again
# after the checksums have run. Without one, a change restarted its stage one call of make late.
$(TOP_WORK)/settings.sum $(TOP_WORK)/cts.sum $(TOP_WORK)/route.sum $(TOP_WORK)/final.sum: top-checksums
	@:

$(TOP_WORK)/settings.stamp: $(TOP_WORK)/settings.sum
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/objects $(TOP_WORK)/reports
	mkdir -p $(TOP_WORK)
	touch $@

top_clear = for stage in $(1); do \
  rm -rf $(TOP_RESULTS)/$${stage}_* $(TOP_LOGS)/$${stage}_* $(TOP_REPORTS)/$${stage}_*; done

$(TOP_WORK)/cts.stamp: $(TOP_WORK)/settings.stamp $(TOP_WORK)/cts.sum
	$(call top_clear,4 5 6)
	rm -f $(TOP_RESULTS)/route.guide
	touch $@

$(TOP_WORK)/route.stamp: $(TOP_WORK)/cts.stamp $(TOP_WORK)/route.sum
	$(call top_clear,5 6)
	rm -f $(TOP_RESULTS)/route.guide
	touch $@

$(TOP_WORK)/final.stamp: $(TOP_WORK)/route.stamp $(TOP_WORK)/final.sum
	$(call top_clear,6)
	touch $@

.PHONY: top-sources
top-sources:
	@mkdir -p $(TOP_SOURCES)
	@for file in $(TOP_VERILOG_FILES) $(TOP_CONSTRAINT_FILES); do \
	  cmp -s $$file $(TOP_SOURCES)/$$(basename $$file) || cp $$file $(TOP_SOURCES)/; \
	done

# SYNTHESIS, FLOORPLAN, PLACEMENT
# The checks and the picture are made again only for a new database.
top-synth: $(TOP_WORK)/settings.stamp top-sources
	@test -n "$(TOP_VERILOG_FILES)" || { echo "top-synth: no RTL in rtl/"; exit 1; }
	$(TOP_MAKE) synth

top-floorplan: top-synth
	$(TOP_MAKE) floorplan
	if [ $(TOP_RESULTS)/2_floorplan.odb -nt $(TOP_WORK)/floorplan_checked.stamp ]; then \
	  $(call top_check,$(TOP_RESULTS)/2_floorplan.odb,floorplan) && touch $(TOP_WORK)/floorplan_checked.stamp; \
	fi

top-place: top-floorplan
	$(TOP_MAKE) place
	if [ $(TOP_PLACED_ODB) -nt $(TOP_WORK)/place_checked.stamp ]; then \
	  $(call top_check,$(TOP_PLACED_ODB),place) && \
	  $(TOP_MAKE) TOP_PLACED_ODB=$(TOP_PLACED_ODB) TOP_PLACED_BOXES=$(TOP_WORK)/placed_boxes.txt \
	    RUN_SCRIPT=$(TOP_FLOW)/placed_boxes.tcl RUN_LOG_NAME_STEM=placed_boxes run && \
	  klayout -zz -r $(TOP_FLOW)/placed_png.py -rd boxes=$(TOP_WORK)/placed_boxes.txt \
	    -rd png=$(TOP_WORK)/placed.png && \
	  test -s $(TOP_WORK)/placed.png && touch $(TOP_WORK)/place_checked.stamp; \
	fi
	@test -f $(TOP_WORK)/place_checked.stamp || { echo "top-place: checks or picture failed"; exit 1; }

# CLOCK TREE, ROUTING, FINAL
# Each stage saves its database and is judged by report_stage.tcl at both corners, into
# build/dqs_top/reports/STAGE_stage.rpt.
define top_report
	$(TOP_MAKE) TOP_STAGE=$(1) RUN_SCRIPT=$(TOP_FLOW)/report_stage.tcl RUN_LOG_NAME_STEM=report_$(1) run
endef

top-cts: top-place $(TOP_WORK)/cts.stamp
	$(TOP_MAKE) cts
	$(call top_report,cts)

# Global routing alone, to judge overflow and slack before the detailed route.
top-grt: top-cts $(TOP_WORK)/route.stamp
	$(TOP_MAKE) grt
	$(call top_report,grt)

top-route: top-grt
	$(TOP_MAKE) route
	$(call top_report,route)

# CLEAN ROUTE
# A detailed route stopped with violations (TOP_ROUTE_END_ITER) is mended on its database by
# route_clean.tcl, which reroutes only the nets that the last report names and those with wires
# over their cells near a marker, with every other net held. The database and report with the markers are kept as
# 5_2_route_markers.odb and 5_route_drc_markers.rpt, and the clean database takes the place of
# 5_2_route.odb, from which the fill step and make top-final go on. Each clean database is first
# checked afresh by the router's checker, as in the ECO stages (flow/repair.mk). When markers are
# left after the last round, the last round's database takes the place of the routed one if it has
# fewer markers, and the fill step goes on from it, so that sign-off's routing check judges what is
# left. TOP_CLEAN_KEEP=0 makes the target fail instead. top-route-clean-2 stopped at 18 markers in
# rounds 2 to 4, 16 of them beside the command FIFOs of the middle channel, whose cause lies in the
# floorplan. The stage runs once for each global route.
# A session that aborts and hangs in its signal handler is stopped by scripts/watch_abort.sh.
TOP_CLEAN_MARKERS = $(TOP_REPORTS)/5_route_drc.rpt
TOP_WATCH = $(TOP_ROOT)/scripts/watch_abort.sh
TOP_CLEAN_KEEP ?= 1
TOP_CLEAN_STAMP = $(TOP_RESULTS)/route_clean.stamp
top_markers = $$(grep -c '^violation type' $(1) 2>/dev/null || true)

top-route-clean: top-route
	@if test -f $(TOP_CLEAN_STAMP) -a $(TOP_CLEAN_STAMP) -nt $(TOP_RESULTS)/5_1_grt.odb; then \
	  echo "top-route-clean: done for this global route ($$(cat $(TOP_CLEAN_STAMP)))"; exit 0; \
	fi; $(MAKE) --no-print-directory -f $(TOP_ROOT)/Makefile top-route-clean-run

.PHONY: top-route-clean-run
top-route-clean-run:
	@test -s $(TOP_RESULTS)/5_2_route.odb || { echo "top-route-clean: no 5_2_route.odb, run make top-route"; exit 1; }
	@test -f $(TOP_CLEAN_MARKERS) || { echo "top-route-clean: no $(notdir $(TOP_CLEAN_MARKERS)) beside the routed database"; exit 1; }
	@test $(TOP_CLEAN_MARKERS) -nt $(TOP_RESULTS)/5_1_grt.odb || { echo "top-route-clean: $(notdir $(TOP_CLEAN_MARKERS)) is older than the global route"; exit 1; }
	if grep -q '^violation type' $(TOP_CLEAN_MARKERS); then \
	  rm -f $(TOP_RESULTS)/5_2_route_clean*.odb $(TOP_RESULTS)/5_2_route_clean-nets*.txt $(TOP_RESULTS)/routed_nets.txt && \
	  { $(TOP_WATCH) $(TOP_LOGS)/5_2_route_clean.log $(TOP_MAKE) TOP_CLEAN_SOURCE=$(TOP_RESULTS)/5_2_route.odb TOP_CLEAN_MARKERS=$(TOP_CLEAN_MARKERS) \
	    TOP_CLEAN_RESULT=$(TOP_RESULTS)/5_2_route_clean.odb RUN_SCRIPT=$(TOP_CLEAN_SCRIPT) \
	    RUN_LOG_NAME_STEM=5_2_route_clean run || true; } && \
	  for round in 2 3 4 5; do \
	    if test -s $(TOP_RESULTS)/5_2_route_clean.odb; then \
	      $(TOP_MAKE) RUN_SCRIPT=$(TOP_ROOT)/flow/eco/check_route.tcl RUN_LOG_NAME_STEM=5_2_route_check_round$$round \
	        ECO_CHECK_SOURCE=$(TOP_RESULTS)/5_2_route_clean.odb ECO_CHECK_NETS=$(TOP_RESULTS)/routed_nets.txt \
	        ECO_CHECK_FAILED=$(TOP_RESULTS)/5_2_route_clean-failed.odb ECO_CHECK_NEXT=$(TOP_RESULTS)/5_2_route_clean-nets.txt \
	        ECO_CHECK_REPORT=$(TOP_REPORTS)/5_route_check_round$$round.rpt run || true; \
	    fi; \
	    test -s $(TOP_RESULTS)/5_2_route_clean-failed.odb -a -s $(TOP_RESULTS)/5_2_route_clean-nets.txt || break; \
	    test $$round -le 4 || break; \
	    mv $(TOP_RESULTS)/5_2_route_clean-failed.odb $(TOP_RESULTS)/5_2_route_clean-round$$round.odb; \
	    mv $(TOP_RESULTS)/5_2_route_clean-nets.txt $(TOP_RESULTS)/5_2_route_clean-nets$$round.txt; \
	    $(TOP_WATCH) $(TOP_LOGS)/5_2_route_clean_round$$round.log \
	      $(TOP_MAKE) RUN_SCRIPT=$(TOP_ROOT)/flow/eco/reroute.tcl RUN_LOG_NAME_STEM=5_2_route_clean_round$$round \
	      ECO_REROUTE_SOURCE=$(TOP_RESULTS)/5_2_route_clean-round$$round.odb \
	      ECO_REROUTE_NETS=$(TOP_RESULTS)/5_2_route_clean-nets$$round.txt \
	      ECO_REROUTE_RESULT=$(TOP_RESULTS)/5_2_route_clean.odb ECO_REROUTE_FAILED=$(TOP_RESULTS)/5_2_route_clean-failed.odb \
	      ECO_REROUTE_NEXT=$(TOP_RESULTS)/5_2_route_clean-nets.txt \
	      ECO_REROUTE_REPORT=$(TOP_REPORTS)/5_route_clean_drc_round$$round.rpt \
	      ECO_REROUTE_PREPARE=$(TOP_FLOW)/route_prepare.tcl ECO_REROUTE_FINISH=$(TOP_FLOW)/route_finish.tcl \
	      ECO_REROUTE_FILL=0 run || true; \
	  done; \
	  last=$$(ls -t $(TOP_REPORTS)/5_route_clean_drc*.rpt | head -1); \
	  if test -s $(TOP_RESULTS)/5_2_route_clean.odb; then \
	    best=$(TOP_RESULTS)/5_2_route_clean.odb; \
	  elif test $(TOP_CLEAN_KEEP) = 1 -a -s $(TOP_RESULTS)/5_2_route_clean-failed.odb && \
	       test $(call top_markers,$$last) -lt $(call top_markers,$(TOP_CLEAN_MARKERS)); then \
	    best=$(TOP_RESULTS)/5_2_route_clean-failed.odb; \
	    echo "top-route-clean: $(call top_markers,$$last) markers left, the database of $$(basename $$last) kept"; \
	  else \
	    echo "top-route-clean: $(call top_markers,$$last) markers left after the last round"; exit 1; \
	  fi; \
	  mv $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_markers.odb && \
	  mv $(TOP_CLEAN_MARKERS) $(TOP_REPORTS)/5_route_drc_markers.rpt && \
	  cp $$last $(TOP_CLEAN_MARKERS) && \
	  mv $$best $(TOP_RESULTS)/5_2_route.odb; \
	else \
	  echo "top-route-clean: no markers in $(notdir $(TOP_CLEAN_MARKERS))"; \
	fi
	$(TOP_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call top_report,route)
	echo "$(call top_markers,$(TOP_CLEAN_MARKERS)) markers left" > $(TOP_CLEAN_STAMP)

top-final: top-route-clean $(TOP_WORK)/final.stamp
	$(TOP_MAKE) finish
	$(call top_report,final)

# CHECKS
# Both modes' constraints on the floorplan and on the placed database.
top-check-floorplan:
	$(call top_check,$(TOP_RESULTS)/2_floorplan.odb,floorplan)

top-check-place:
	$(call top_check,$(TOP_PLACED_ODB),place)

define top_check
	for mode in func shift; do \
	  $(TOP_MAKE) TOP_CHECK_ODB=$(1) TOP_CHECK_SDC=$(TOP_ROOT)/constraints/dqs_top.$$mode.sdc TOP_CHECK_MODE=$$mode \
	    RUN_SCRIPT=$(TOP_ROOT)/flow/top/check_constraints.tcl RUN_LOG_NAME_STEM=check_$(2)_$$mode run || exit 1; \
	done
endef

# CHECK SELFTEST
# Each check must fail once on a floorplan or constraints broken on purpose.
TOP_SELFTEST := $(TOP_WORK)/selftest
TOP_LAYOUT_CASES := macro_overlap macro_orientation supply_pin supply_grid scan_length

top-check-selftest:
	@test -f $(TOP_RESULTS)/2_floorplan.odb || { echo "top-check-selftest: run top-floorplan first"; exit 1; }
	mkdir -p $(TOP_SELFTEST)
	set -e; for case in $(TOP_LAYOUT_CASES); do \
	  $(TOP_MAKE) TOP_SELFTEST_ODB=$(TOP_RESULTS)/2_floorplan.odb TOP_SELFTEST_CASE=$$case \
	    RUN_SCRIPT=$(TOP_ROOT)/flow/top/selftest_layout.tcl RUN_LOG_NAME_STEM=selftest_$$case run \
	    > $(TOP_SELFTEST)/$$case.log 2>&1 || { echo "SELFTEST FAIL $$case"; exit 1; }; \
	  grep "^SELFTEST PASS" $(TOP_SELFTEST)/$$case.log; \
	done
	echo 'set_input_delay 0 -clock clk [get_ports qs_missing]' | \
	  cat $(TOP_ROOT)/constraints/dqs_top.func.sdc - > $(TOP_SELFTEST)/unmatched.sdc
	grep -v 'set_output_delay.*qm_outputs' $(TOP_ROOT)/constraints/dqs_top.func.sdc > $(TOP_SELFTEST)/unconstrained.sdc
	set -e; for case in unmatched:'match nothing' unconstrained:'missing set_output_delay'; do \
	  name=$${case%%:*}; \
	  if $(TOP_MAKE) TOP_CHECK_ODB=$(TOP_RESULTS)/2_floorplan.odb TOP_CHECK_SDC=$(TOP_SELFTEST)/$$name.sdc \
	      TOP_CHECK_MODE=func RUN_SCRIPT=$(TOP_ROOT)/flow/top/check_constraints.tcl RUN_LOG_NAME_STEM=selftest_$$name run \
	      > $(TOP_SELFTEST)/$$name.log 2>&1; then \
	    echo "SELFTEST FAIL $$name: the constraints check passed"; exit 1; \
	  fi; \
	  grep -q "$${case#*:}" $(TOP_SELFTEST)/$$name.log || { echo "SELFTEST FAIL $$name: wrong failure"; exit 1; }; \
	  echo "SELFTEST PASS $$name: $$(grep -m1 '^Error' $(TOP_SELFTEST)/$$name.log)"; \
	done

# HAND-OFF VIEWS
# Netlist, SPEF, LEF and GDS of the routed top, and the SDC of each mode with the tree's
# latencies in the port budgets. One openroad session a mode, since constraints add up.
TOP_VIEWS := $(TOP_WORK)/views
TOP_VIEW_FILES := $(addprefix $(TOP_VIEWS)/dqs_top,.v .lef .gds _ss.spef _tt.spef _ff.spef _func.sdc _shift.sdc \
  _ss.lib _tt.lib _ff.lib)

# Liberty views, one session a corner, each with the partition's view and the platform's cells
# of that corner.
TOP_VIEW_CORNERS := ss:WC:$(TOP_ROUTED_VIEWS)/dqs_part_ss.lib tt:TC:$(TOP_ROUTED_VIEWS)/dqs_part_tt.lib \
  ff:BC:$(TOP_ROUTED_VIEWS)/dqs_part_ff.lib

top-views: top-final
	rm -rf $(TOP_VIEWS)
	mkdir -p $(TOP_VIEWS)
	@test -s $(TOP_SIGNED_RESULTS)/6_final.odb || { echo "top-views: no $(TOP_VARIANT) database, run make top-repair"; exit 1; }
	for mode in func shift; do \
	  $(TOP_MAKE) FLOW_VARIANT=$(TOP_VARIANT) TOP_VIEWS=$(TOP_VIEWS) TOP_VIEW_MODE=$$mode RUN_SCRIPT=$(TOP_FLOW)/views.tcl \
	    RUN_LOG_NAME_STEM=views_$$mode run || exit 1; \
	done
	for entry in $(TOP_VIEW_CORNERS); do \
	  corner=$${entry%%:*}; rest=$${entry#*:}; kit=$${rest%%:*}; part_lib=$${rest#*:}; \
	  $(TOP_MAKE) FLOW_VARIANT=$(TOP_VARIANT) TOP_VIEWS=$(TOP_VIEWS) TOP_VIEW_CORNER=$$corner \
	    "TOP_VIEW_LIBS=\$$($${kit}_NLDM_LIB_FILES) \$$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $$part_lib" \
	    RUN_SCRIPT=$(TOP_FLOW)/views_lib.tcl RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	done
	cp $(TOP_SIGNED_RESULTS)/6_final.gds $(TOP_VIEWS)/dqs_top.gds
	@for view in $(TOP_VIEW_FILES); do \
	  test -s $$view || { echo "top-views: $$view was not written"; exit 1; }; \
	done
	@grep -q '^MACRO dqs_top' $(TOP_VIEWS)/dqs_top.lef || { echo "top-views: no dqs_top macro in the LEF"; exit 1; }
	@echo "Views of the top in $(TOP_VIEWS), from the routed top ($(TOP_VARIANT)) on the $(TOP_PART_SOURCE) partition views"

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/objects $(TOP_WORK)/reports $(TOP_VIEWS)
