ECO_RTL := build/eco_rtl
ECO_PATCHES := eco/class7.patch
ECO_TOP_DESIGN := designs/dqs_top_eco.json

.PHONY: eco-rtl eco-bench eco-xprop

# COPY AND PATCH
# rtl/ stays frozen, so the flow still rebuilds the frozen database from it. The ECO's RTL is
# a fresh copy with every patch applied. A hunk that would need fuzz, or does not apply, stops
# the target and leaves no build/eco_rtl behind.
eco-rtl:
	@rm -rf $(ECO_RTL) $(ECO_RTL).partial
	@mkdir -p $(ECO_RTL).partial
	@cp rtl/*.sv $(ECO_RTL).partial/
	@for patch in $(ECO_PATCHES); do \
	  patch -p2 -d $(ECO_RTL).partial --fuzz=0 --batch --no-backup-if-mismatch < $$patch \
	    > $(ECO_RTL).partial/patch.log 2>&1 || { cat $(ECO_RTL).partial/patch.log; \
	    echo "eco-rtl: $$patch does not apply cleanly to rtl/"; exit 1; }; \
	done
	@rm $(ECO_RTL).partial/patch.log
	@mv $(ECO_RTL).partial $(ECO_RTL)
	@echo "eco-rtl: $(ECO_RTL) is rtl/ with $(ECO_PATCHES)"

# CHECKS ON THE COPY
eco-bench: eco-rtl
	DESIGN=$(ECO_TOP_DESIGN) bash tests/run_bench.sh

eco-xprop: eco-rtl
	@$(MAKE) --no-print-directory xprop XPROP_BUILD=build/eco_xprop \
	  XPROP_RTL="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_TOP_DESIGN)"))["files"]))')"

# PORT SCHEDULER SIZE
# One port scheduler from rtl/ and from the copy, mapped alike on the LVT cells at TT. ABC maps
# each module as a whole, so the difference by cell type is not the ECO's gate count, which is
# worked out by hand in the run record.
ECO_CELLS_BUILD := build/eco_cells
ECO_CELLS_UNITS := dqs_pkg dqs_clock_gate dqs_event_buffer dqs_write_back dqs_rf_128x64 dqs_rf_32x46 dqs_port_sched
ECO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY = $(ECO_LIB_DIR)/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib \
  $(ECO_LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz \
  $(ECO_LIB_DIR)/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz \
  $(ECO_LIB_DIR)/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz \
  $(ECO_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz
ECO_DONT_USE := -dont_use *x1p* -dont_use *xp* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4*

.PHONY: eco-cells

eco-cells: eco-rtl
	@mkdir -p $(ECO_CELLS_BUILD)
	@for source in rtl $(ECO_RTL); do \
	  name=$$( [ $$source = rtl ] && echo frozen || echo eco ); \
	  yosys -q -l $(ECO_CELLS_BUILD)/$$name.log -p "read_verilog -lib model/macros/fakeregfile_128x64.v model/macros/fakeregfile_32x46.v; \
	    read_slang $(patsubst %,$$source/%.sv,$(ECO_CELLS_UNITS)) --top dqs_port_sched; \
	    synth -top dqs_port_sched -flatten -noabc; \
	    dfflibmap -liberty $(firstword $(ECO_LIBERTY)) $(ECO_DONT_USE); opt; setundef -zero; \
	    abc -D 1176 $(patsubst %,-liberty %,$(ECO_LIBERTY)) $(ECO_DONT_USE); opt_clean -purge; \
	    tee -o $(ECO_CELLS_BUILD)/$$name.stat stat" > /dev/null || { echo "eco-cells: synthesis of $$source failed"; exit 1; }; \
	  cells=$$(awk '/ cells$$/ {print $$1; exit}' $(ECO_CELLS_BUILD)/$$name.stat); \
	  flops=$$(awk '/DFF/ {sum += $$1} END {print sum + 0}' $(ECO_CELLS_BUILD)/$$name.stat); \
	  [ -n "$$cells" ] || { echo "eco-cells: no cell count in $(ECO_CELLS_BUILD)/$$name.stat"; exit 1; }; \
	  echo "eco-cells: dqs_port_sched from $$source: $$cells cells, $$flops flops"; \
	done

# PATCHED PARTITION NETLIST
# The flow's own synthesis of the patched RTL, written into the variant eco beside base. It is
# the netlist that the ECO'd layout is proved against. The RTL is read from a copy of its own,
# since the base flow's sources folder must keep the frozen files.
PART_ECO_VARIANT  := eco
PART_ECO_RESULTS   = $(PART_WORK)/results/asap7/dqs_part/$(PART_ECO_VARIANT)
PART_ECO_LOGS      = $(PART_WORK)/logs/asap7/dqs_part/$(PART_ECO_VARIANT)
PART_ECO_REPORTS   = $(PART_WORK)/reports/asap7/dqs_part/$(PART_ECO_VARIANT)
PART_ECO_SOURCES   = $(PART_WORK)/eco_sources
PART_ECO_DESIGN   := $(PART_ROOT)/designs/dqs_part_eco.json
PART_ECO_RTL_FILES = $(shell python3 -c 'import json, sys; \
  print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PART_ECO_DESIGN))
PART_ECO_ORFS = $(PART_ORFS) FLOW_VARIANT=$(PART_ECO_VARIANT) \
  PART_VERILOG_FILES='$(addprefix $(PART_ECO_SOURCES)/,$(notdir $(PART_ECO_RTL_FILES)))'

.PHONY: part-eco-synth

part-eco-synth: eco-rtl part-sources
	@mkdir -p $(PART_ECO_SOURCES)
	@for file in $(PART_ECO_RTL_FILES); do \
	  cmp -s $$file $(PART_ECO_SOURCES)/$$(basename $$file) || cp $$file $(PART_ECO_SOURCES)/; \
	done
	$(PART_ECO_ORFS) $(PART_ECO_RESULTS)/1_2_yosys.v

# ECO ON THE ROUTED PARTITION
# The class-7 change mapped onto the spare cells of each port, as the variant eco beside base,
# which it leaves as it is. It starts from the signed routed database (PART_VARIANT), finds the nets
# that it taps in that database's own netlist, rewires spares and cuts nets by script, and routes
# the changed nets alone. PART_ECO_EDITS_ONLY=1 stops after the edits, for an early equivalence
# run on a database that is not routed yet.
PART_ECO_SOURCE_ODB ?= $(PART_SIGNED_RESULTS)/6_final.odb
PART_ECO_EDITS_ONLY ?= 0
PART_ECO_NETS = $(PART_ECO_RESULTS)/class7_nets.tcl

# The reroute rounds end after the router's iteration 4, as the partition's repair does: its
# stubborn-tiles iteration took the machine past 41 GB on markers that it did not lower
# (part-repair-10), and part-eco-5's rounds peaked at 42.8 GB.

.PHONY: part-eco

part-eco: part-sources
	@test -f $(PART_ECO_SOURCE_ODB) || { echo "part-eco: no routed partition, run make part-final"; exit 1; }
	@mkdir -p $(PART_ECO_RESULTS) $(PART_ECO_LOGS) $(PART_ECO_REPORTS)
	rm -f $(PART_ECO_RESULTS)/6_* $(PART_ECO_RESULTS)/class7_* $(PART_ECO_LOGS)/6_* $(PART_ECO_REPORTS)/*
	@date +%s > $(PART_ECO_LOGS)/start_time
	PART_ECO_SOURCE_ODB=$(PART_ECO_SOURCE_ODB) PART_ECO_SOURCE_NETLIST=$(PART_ECO_RESULTS)/class7_source.v \
	  openroad -exit -no_init -no_splash -threads $(PART_CORES) $(PART_ROOT)/flow/eco/source_netlist.tcl \
	  > $(PART_ECO_LOGS)/6_0_eco_netlist.log 2>&1
	python3 eco/class7_nets.py $(PART_ECO_RESULTS)/class7_source.v $(wordlist 2,5,$(ECO_LIBERTY)) > $(PART_ECO_NETS)
	$(PART_ECO_ORFS) RUN_SCRIPT=$(PART_ROOT)/flow/eco/part_eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  PART_ECO_SOURCE_ODB=$(PART_ECO_SOURCE_ODB) PART_ECO_NETS=$(PART_ECO_NETS) \
	  PART_ECO_EDITS_ONLY=$(PART_ECO_EDITS_ONLY) \
	  'PART_TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' run || test $(PART_ECO_EDITS_ONLY) = 0
ifeq ($(PART_ECO_EDITS_ONLY),0)
	$(call eco_reroute,$(PART_ECO_ORFS),$(PART_ECO_RESULTS),$(PART_ECO_REPORTS),'ECO_REROUTE_SETUP=$$(FASTROUTE_TCL)' ECO_REROUTE_PASSES=4,$(PART_ECO_SOURCE_ODB))
	$(MAKE) --no-print-directory part-eco-slew
	$(MAKE) --no-print-directory part-eco-finish
endif
	@cat $(PART_ECO_REPORTS)/eco.rpt
	@echo "part-eco: $$(( $$(date +%s) - $$(cat $(PART_ECO_LOGS)/start_time) )) s from the routed database"

# SLEW STEP
# Nets over the slew limit on the clean ECO database are buffered, and the changed nets are
# routed with rounds of their own. The margin is in percent of the limit.
PART_ECO_SLEW_MARGIN ?= 5

.PHONY: part-eco-slew
part-eco-slew:
	@test -s $(PART_ECO_RESULTS)/6_1_fill.odb || { echo "part-eco: no ECO database written"; exit 1; }
	mv $(PART_ECO_RESULTS)/6_1_fill.odb $(PART_ECO_RESULTS)/6_1_fill-routed.odb
	$(PART_ECO_ORFS) RUN_SCRIPT=$(PART_ROOT)/flow/eco/extract.tcl RUN_LOG_NAME_STEM=6_0_slew_extract \
	  ECO_EXTRACT_SOURCE=$(PART_ECO_RESULTS)/6_1_fill-routed.odb ECO_EXTRACT_SPEF=$(PART_ECO_RESULTS)/6_1_fill-routed.spef run
	$(PART_ECO_ORFS) RUN_SCRIPT=$(PART_ROOT)/flow/eco/slew_repair.tcl RUN_LOG_NAME_STEM=6_0_slew \
	  ECO_SLEW_SOURCE=$(PART_ECO_RESULTS)/6_1_fill-routed.odb ECO_SLEW_SPEF=$(PART_ECO_RESULTS)/6_1_fill-routed.spef \
	  PART_ECO_SLEW_MARGIN=$(PART_ECO_SLEW_MARGIN) \
	  'PART_TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' run || true
	$(call eco_reroute,$(PART_ECO_ORFS),$(PART_ECO_RESULTS),$(PART_ECO_REPORTS),'ECO_REROUTE_SETUP=$$(FASTROUTE_TCL)' ECO_REROUTE_PASSES=4,$(PART_ECO_SOURCE_ODB),_slew)

# The Vt-swap repair on the clean ECO database, then the final report and the GDS. It changes no
# wire, so it can run again on its own output.
.PHONY: part-eco-finish
part-eco-finish:
	@test -s $(PART_ECO_RESULTS)/6_1_fill.odb || { echo "part-eco: no ECO database written"; exit 1; }
	$(PART_ECO_ORFS) RUN_SCRIPT=$(PART_ROOT)/flow/eco/vt_repair.tcl RUN_LOG_NAME_STEM=6_0_vt_repair \
	  'PART_TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' run
	$(PART_ECO_ORFS) do-6_report
	$(PART_ECO_ORFS) do-gds
	@for file in 6_final.odb 6_final.v 6_final.def 6_final.spef 6_final.sdc 6_final.gds; do \
	  test -s $(PART_ECO_RESULTS)/$$file || { echo "part-eco: $$file was not written"; exit 1; }; \
	done

# VIEWS OF THE ECO'D PARTITION
# Written like those of the signed partition, into build/dqs_part/views_eco. The ECO must keep
# outline, pins and obstructions, so its LEF must equal the signed one line for line.
PART_ECO_VIEWS = $(PART_WORK)/views_eco
PART_ECO_LEF_DIFF = $(PART_ECO_VIEWS)/lef.diff

.PHONY: part-eco-views part-eco-lef part-eco-lef-selftest

part-eco-views:
	@test -s $(PART_ECO_RESULTS)/6_final.odb || { echo "part-eco-views: no ECO database, run make part-eco"; exit 1; }
	$(MAKE) --no-print-directory part-views PART_VARIANT=$(PART_ECO_VARIANT)

part_eco_lef_compare = test -s $(1) -a -s $(2) || { echo "part-eco-lef: FAIL, $(1) or $(2) is missing"; exit 1; }; \
  if diff -u $(1) $(2) > $(3); then \
    echo "part-eco-lef: PASS, $(2) equals $(1) ($$(wc -l < $(1)) lines)"; \
  else \
    echo "part-eco-lef: FAIL, $$(grep -c '^[-+][^-+]' $(3)) lines differ, see $(3)"; exit 1; \
  fi

part-eco-lef:
	@$(call part_eco_lef_compare,$(PART_VIEWS)/dqs_part.lef,$(PART_ECO_VIEWS)/dqs_part.lef,$(PART_ECO_LEF_DIFF))

# A copy of the ECO'd LEF with the first pin shape moved by one track must fail the comparison.
part-eco-lef-selftest:
	@mkdir -p $(PART_ECO_VIEWS)/selftest
	@awk '!done && $$1 == "RECT" { $$2 = sprintf("%.3f", $$2 + 0.072); done = 1 } { print }' \
	  $(PART_ECO_VIEWS)/dqs_part.lef > $(PART_ECO_VIEWS)/selftest/moved_pin.lef
	@if ( $(call part_eco_lef_compare,$(PART_VIEWS)/dqs_part.lef,$(PART_ECO_VIEWS)/selftest/moved_pin.lef,$(PART_ECO_VIEWS)/selftest/lef.diff) ); then \
	  echo "SELFTEST FAIL: a moved pin passed the LEF comparison"; exit 1; \
	else \
	  echo "SELFTEST PASS: a moved pin fails the LEF comparison"; \
	fi

# REASSEMBLED TOP
# The signed top with four instances of the ECO'd partition, as the variant eco of the top. Its
# netlist, constraints and parasitics are copied unchanged. The database is read again from the
# signed top's DEF with the ECO'd partition's abstract, and the GDS is merged again by the flow
# with the ECO'd partition's layout in place of the signed one.
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/dqs_top/eco
TOP_ECO_VIEWS   = $(TOP_WORK)/views_eco
TOP_ECO_FILES  := 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef

.PHONY: top-eco top-eco-views

top-eco:
	@test -s $(PART_ECO_RESULTS)/6_final.gds || { echo "top-eco: no ECO'd partition layout, run make part-eco"; exit 1; }
	@for file in $(TOP_ECO_FILES) 6_final.gds; do \
	  test -s $(TOP_SIGNED_RESULTS)/$$file || { echo "top-eco: no $$file of the signed top ($(TOP_VARIANT))"; exit 1; }; \
	done
	rm -rf $(TOP_ECO_RESULTS) $(TOP_WORK)/logs/asap7/dqs_top/eco $(TOP_WORK)/objects/asap7/dqs_top/eco
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_WORK)/logs/asap7/dqs_top/eco
	cd $(TOP_SIGNED_RESULTS) && cp $(filter-out 6_final.odb,$(TOP_ECO_FILES)) $(TOP_ECO_RESULTS)/
	$(TOP_MAKE) FLOW_VARIANT=eco RUN_SCRIPT=$(TOP_ROOT)/flow/eco/top_reassemble.tcl RUN_LOG_NAME_STEM=6_0_reassemble \
	  TOP_ECO_PART_LEF=$(PART_ECO_VIEWS)/dqs_part.lef TOP_ECO_SIGNED_DEF=$(TOP_SIGNED_RESULTS)/6_final.def \
	  TOP_ECO_ODB=$(TOP_ECO_RESULTS)/6_final.odb run
	@test -s $(TOP_ECO_RESULTS)/6_final.odb || { echo "top-eco: no reassembled database"; exit 1; }
	$(TOP_MAKE) FLOW_VARIANT=eco TOP_PART_GDS=$(PART_ECO_RESULTS)/6_final.gds do-gds
	@test -s $(TOP_ECO_RESULTS)/6_final.gds || { echo "top-eco: no GDS merged"; exit 1; }
	@grep -q "$(PART_ECO_RESULTS)/6_final.gds" $(TOP_WORK)/logs/asap7/dqs_top/eco/6_1_merge.log || \
	  { echo "top-eco: the merge did not read the ECO'd partition's GDS"; exit 1; }
	@echo "top-eco: $(TOP_ECO_RESULTS) is the $(TOP_VARIANT) top with the ECO'd partition's layout"

# The top's hand-off views after the ECO differ from the signed ones in the GDS alone.
top-eco-views: top-views
	@test -s $(TOP_ECO_RESULTS)/6_final.gds || { echo "top-eco-views: no reassembled top, run make top-eco"; exit 1; }
	rm -rf $(TOP_ECO_VIEWS)
	cp -r $(TOP_VIEWS) $(TOP_ECO_VIEWS)
	cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_ECO_VIEWS)/dqs_top.gds

# FLAT TIMING AFTER THE ECO
# The netlists and parasitics that the sign-off runs of the ECO'd partition and the reassembled
# top write.
.PHONY: flat-timing-eco

flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT_WORK=$(CURDIR)/build/flat_timing_eco \
	  FLAT_PART_NETLIST=$(CURDIR)/build/signoff/dqs_part_eco/layout/final.v \
	  FLAT_PART_SPEF=$(CURDIR)/build/signoff/dqs_part_eco/parasitics/CORNER.spef \
	  FLAT_TOP_NETLIST=$(CURDIR)/build/signoff/dqs_top_eco/layout/final.v \
	  FLAT_TOP_SPEF=$(CURDIR)/build/signoff/dqs_top_eco/parasitics/CORNER.spef
