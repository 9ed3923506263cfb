# REROUTE ROUNDS
# A stage whose ECO route leaves markers writes 6_1_fill-failed.odb and the nets for another
# round (reroute_nets.txt). Each further round is a session of its own (flow/eco/reroute.tcl),
# up to ECO_REROUTE_ROUNDS of them. A clean database (6_1_fill.odb) is first checked afresh by
# the router's checker (flow/eco/check_route.tcl), which sends it back as a failed one when a
# new marker is found, compared with the database that the stage started from. Arguments: the
# stage's ORFS command, its results and reports folders, the global router's settings, that
# database, and a suffix for the rounds' files when a stage runs them more than once. part-repair-9 needed six reroute rounds: rounds 3 to 6 moved the markers back and forth
# between 13 and 4 nets beside the queue macro of port 0 before round 7 left none.
# part-repair-10 needed two rounds beyond six, run by hand.
ECO_REROUTE_ROUNDS ?= 8
eco_reroute = for round in $$(seq 2 $$(( $(ECO_REROUTE_ROUNDS) + 2 ))); do \
    if test -s $(2)/6_1_fill.odb; then \
      $(1) RUN_SCRIPT=$(PART_ROOT)/flow/eco/check_route.tcl RUN_LOG_NAME_STEM=6_0_check$(6)_round$$round \
        ECO_CHECK_SOURCE=$(2)/6_1_fill.odb ECO_CHECK_NETS=$(2)/routed_nets.txt \
        ECO_CHECK_FAILED=$(2)/6_1_fill-failed.odb ECO_CHECK_NEXT=$(2)/reroute_nets.txt \
        ECO_CHECK_REPORT=$(3)/5_route_check$(6)_round$$round.rpt ECO_CHECK_REFERENCE=$(5) run || true; \
    fi; \
    test -s $(2)/6_1_fill-failed.odb -a -s $(2)/reroute_nets.txt || break; \
    test $$round -le $$(( $(ECO_REROUTE_ROUNDS) + 1 )) || break; \
    mv $(2)/6_1_fill-failed.odb $(2)/6_1_fill$(6)-round$$round.odb; \
    mv $(2)/reroute_nets.txt $(2)/reroute_nets$(6)_round$$round.txt; \
    $(PART_ROOT)/scripts/watch_abort.sh $(subst /results/,/logs/,$(2))/6_0_reroute$(6)_round$$round.log \
      $(1) RUN_SCRIPT=$(PART_ROOT)/flow/eco/reroute.tcl RUN_LOG_NAME_STEM=6_0_reroute$(6)_round$$round \
      ECO_REROUTE_SOURCE=$(2)/6_1_fill$(6)-round$$round.odb ECO_REROUTE_NETS=$(2)/reroute_nets$(6)_round$$round.txt \
      ECO_REROUTE_RESULT=$(2)/6_1_fill.odb ECO_REROUTE_FAILED=$(2)/6_1_fill-failed.odb \
      ECO_REROUTE_NEXT=$(2)/reroute_nets.txt ECO_REROUTE_REPORT=$(3)/5_route_drc$(6)_round$$round.rpt $(4) run || true; \
  done

# REPAIR OF THE ROUTED PARTITION
# An ECO on the routed partition, written as the ORFS variant repair beside base, which it
# leaves as it is. It starts from the routed database as it stands (make part-final) and reads
# the parasitics that the sign-off command extracted from it.
PART_REPAIR_RESULTS = $(PART_WORK)/results/asap7/dqs_part/repair
PART_REPAIR_LOGS    = $(PART_WORK)/logs/asap7/dqs_part/repair
PART_REPAIR_ODB     = $(PART_REPAIR_RESULTS)/6_final.odb
PART_SIGNOFF_PARASITICS ?= $(PART_ROOT)/build/signoff/dqs_part/parasitics

# The clean database then gets the ECO's Vt-swap repair on its own extraction, which changes no
# wire. On the RTL of loads-1 the sizing alone left -1.9 ps before its route (part-route-7).

# Margins in ps. Hold is repaired only where the edits broke it. The sizing repairs failing paths
# only, since the nets that it routes again come out longer than their placement estimates: with
# a margin of 20 ps, part-repair-10 resized 198 cells, routed 998 nets again and ended at -20.1 ps
# against -17.3 ps before the stage. The Vt-swap step, which keeps every wire, then takes the
# last paths to its own 5 ps margin.
PART_REPAIR_SETUP_MARGIN ?= 0
PART_REPAIR_HOLD_MARGIN  ?= 2

# With PART_REPAIR_EDITS=0 the stage makes Vt swaps alone, which keep every wire, on a copy of the
# routed database. On part-route-8 the edits were one buffer, one Vt swap and one pin swap, and
# their reroute rounds did not converge (16 markers, then 6 new after a clean round, 8, 9, 23, 2
# and 7). part-route-10 needs the edits: it missed hold by 3.6 ps on 13 inputs at FF, which no Vt
# swap serves, and slew by 3.2 ps on 9 pins of one net at FF, which the SLVT driver brought only
# to 321.6 ps.
PART_REPAIR_EDITS ?= 1

PART_REPAIR_ORFS = $(PART_ORFS) FLOW_VARIANT=repair

.PHONY: part-repair
part-repair: part-sources
	@test -f $(PART_FINAL_ODB) || { echo "part-repair: no routed partition, run make part-final"; exit 1; }
	rm -rf $(PART_REPAIR_RESULTS) $(PART_REPAIR_LOGS) $(PART_WORK)/reports/asap7/dqs_part/repair \
	  $(PART_WORK)/objects/asap7/dqs_part/repair
ifeq ($(PART_REPAIR_EDITS),1)
	$(PART_REPAIR_ORFS) RUN_SCRIPT=$(PART_ROOT)/flow/repair/dqs_part.tcl RUN_LOG_NAME_STEM=6_0_repair \
	  PART_REPAIR_SOURCE=$(PART_RESULTS) PART_SIGNOFF_PARASITICS=$(PART_SIGNOFF_PARASITICS) \
	  'PART_TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	  PART_REPAIR_SETUP_MARGIN=$(PART_REPAIR_SETUP_MARGIN) PART_REPAIR_HOLD_MARGIN=$(PART_REPAIR_HOLD_MARGIN) run || true
	$(call eco_reroute,$(PART_REPAIR_ORFS),$(PART_REPAIR_RESULTS),$(PART_WORK)/reports/asap7/dqs_part/repair,'ECO_REROUTE_SETUP=$$(FASTROUTE_TCL)' ECO_REROUTE_PASSES=4,$(PART_FINAL_ODB))
else
	mkdir -p $(PART_REPAIR_RESULTS) $(PART_REPAIR_LOGS) $(PART_WORK)/reports/asap7/dqs_part/repair
	cp $(PART_RESULTS)/6_1_fill.odb $(PART_RESULTS)/6_1_fill.sdc $(PART_REPAIR_RESULTS)/
	cp $(PART_RESULTS)/6_1_fill.sdc $(PART_REPAIR_RESULTS)/6_final.sdc
endif
	@test -s $(PART_REPAIR_RESULTS)/6_1_fill.odb || { echo "part-repair: no repaired database written"; exit 1; }
	$(PART_REPAIR_ORFS) RUN_SCRIPT=$(PART_ROOT)/flow/eco/vt_repair.tcl RUN_LOG_NAME_STEM=6_0_vt_repair \
	  'PART_TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' run
	$(PART_REPAIR_ORFS) do-6_report
	$(PART_REPAIR_ORFS) do-gds
	@for file in 6_final.odb 6_final.v 6_final.def 6_final.spef 6_final.sdc 6_final.gds; do \
	  test -s $(PART_REPAIR_RESULTS)/$$file || { echo "part-repair: $$file was not written"; exit 1; }; \
	done
	@cd $(PART_WORK)/reports/asap7/dqs_part/repair && cat $$(ls repair.rpt 2>/dev/null) eco.rpt

# REPAIR OF THE ROUTED TOP
# The same ECO on the routed top, on the partition views that the top was built on. Its
# parasitics are the flow's extraction. Sign-off's extraction serves only when it was made from
# this routed database (TOP_SIGNOFF_PARASITICS=build/signoff/NAME/parasitics after a run with
# -D top_variant=base): the sign-off configuration takes the repair variant, and top-repair-4 read
# its extraction, newer than the routed database but of another netlist, for the base top.
TOP_REPAIR_RESULTS = $(TOP_WORK)/results/asap7/dqs_top/repair
TOP_REPAIR_LOGS    = $(TOP_WORK)/logs/asap7/dqs_top/repair
TOP_REPAIR_REPORTS = $(TOP_WORK)/reports/asap7/dqs_top/repair
TOP_FINAL_ODB      = $(TOP_RESULTS)/6_final.odb
TOP_SIGNOFF_PARASITICS ?=

# Margins in ps, slew and capacitance in percent of the limit. A slew margin of 20% resized four
# times as many cells and left more pins over the limit after extraction (131 against 54,
# top-repair-3). With margins of 5 ps for setup and 10 ps for hold, the stage's own figures after
# its edits were +5.6 ps and +10.0 ps, and sign-off found -0.2 ps and -2.7 ps at FF once the
# changed nets were routed (top-route-19): the worst hold path ends at a register that the stage's
# far-sink step had given a leaf buffer of its own. The margins cover those gaps.
TOP_REPAIR_SLEW_MARGIN  ?= 5
TOP_REPAIR_SLEW_GUARD   ?= 10
TOP_REPAIR_CAP_MARGIN   ?= 5
TOP_REPAIR_SETUP_MARGIN ?= 10
TOP_REPAIR_HOLD_MARGIN  ?= 16

TOP_REPAIR_ORFS = $(TOP_MAKE) FLOW_VARIANT=repair

.PHONY: top-repair
top-repair: top-sources
	@test -f $(TOP_FINAL_ODB) || { echo "top-repair: no routed top, run make top-final"; exit 1; }
	@for view in $(TOP_PART_FILES) $(TOP_PART_GDS); do \
	  test -s $$view || { echo "top-repair: $$view is missing"; exit 1; }; \
	done
	rm -rf $(TOP_REPAIR_RESULTS) $(TOP_REPAIR_LOGS) $(TOP_REPAIR_REPORTS) $(TOP_WORK)/objects/asap7/dqs_top/repair
	$(TOP_REPAIR_ORFS) RUN_SCRIPT=$(TOP_ROOT)/flow/repair/dqs_top.tcl RUN_LOG_NAME_STEM=6_0_repair \
	  TOP_REPAIR_SOURCE=$(TOP_RESULTS) TOP_SIGNOFF_PARASITICS=$(TOP_SIGNOFF_PARASITICS) \
	  'TOP_TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(TOP_PART_TYPICAL_LIB)' \
	  TOP_REPAIR_SLEW_MARGIN=$(TOP_REPAIR_SLEW_MARGIN) TOP_REPAIR_SLEW_GUARD=$(TOP_REPAIR_SLEW_GUARD) TOP_REPAIR_CAP_MARGIN=$(TOP_REPAIR_CAP_MARGIN) \
	  TOP_REPAIR_SETUP_MARGIN=$(TOP_REPAIR_SETUP_MARGIN) TOP_REPAIR_HOLD_MARGIN=$(TOP_REPAIR_HOLD_MARGIN) run || true
	$(call eco_reroute,$(TOP_REPAIR_ORFS),$(TOP_REPAIR_RESULTS),$(TOP_REPAIR_REPORTS),ECO_REROUTE_PREPARE=$(TOP_FLOW)/route_prepare.tcl ECO_REROUTE_FINISH=$(TOP_FLOW)/route_finish.tcl,$(TOP_FINAL_ODB))
	@test -s $(TOP_REPAIR_RESULTS)/6_1_fill.odb || { echo "top-repair: no repaired database written"; exit 1; }
	$(TOP_REPAIR_ORFS) do-6_report
	$(TOP_REPAIR_ORFS) do-gds
	@for file in 6_final.odb 6_final.v 6_final.def 6_final.spef 6_final.sdc 6_final.gds; do \
	  test -s $(TOP_REPAIR_RESULTS)/$$file || { echo "top-repair: $$file was not written"; exit 1; }; \
	done
	@cat $(TOP_REPAIR_REPORTS)/repair.rpt
