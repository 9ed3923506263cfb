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
