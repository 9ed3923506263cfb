TOP_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME     ?= /opt/orfs/flow
THREADS       ?= 4

TOP_WORK      := $(TOP_ROOT)/build/dqs_top
TOP_RESULTS   := $(TOP_WORK)/results/asap7/dqs_top/base
TOP_SYNTH_NETLIST := $(TOP_RESULTS)/1_2_yosys.v
TOP_PLACED_ODB    := $(TOP_RESULTS)/3_place.odb

# The top's own units and the package and clock gate that it shares with the partition. The
# partition's RTL stays out, since dqs_part is read from its Liberty view.
TOP_UNITS := dqs_pkg dqs_clock_gate dqs_sync dqs_qs_in dqs_cmd_fifo dqs_rf_64x64 dqs_dq_out \
             dqs_egress dqs_shaper dqs_axi dqs_regs dqs_top
TOP_VERILOG_FILES ?= $(wildcard $(patsubst %,$(TOP_ROOT)/rtl/%.sv,$(TOP_UNITS)))
TOP_POWER_SOURCES ?= $(TOP_WORK)/power_sources.toml

# PARTITION VIEWS
# Written from the partition's placed database, so they are estimates until it is routed.
TOP_PART_VIEWS    := $(TOP_ROOT)/build/part_abstract
TOP_PART_ODB      ?= $(PART_PLACED_ODB)
TOP_PART_CONFIG   ?= $(TOP_ROOT)/flow/dqs_part/config.mk
TOP_PART_CORNERS  := slow:WC fast:BC typ:TC
TOP_PART_LEF      := $(TOP_PART_VIEWS)/dqs_part_placed.lef
TOP_PART_LIBS     := $(foreach corner,$(TOP_PART_CORNERS),$(TOP_PART_VIEWS)/dqs_part_placed_$(word 1,$(subst :, ,$(corner))).lib)

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has no
# scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/top/config.mk WORK_HOME=$(TOP_WORK) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' \
  TOP_VERILOG_FILES="$(TOP_VERILOG_FILES)" TOP_PART_VIEWS=$(TOP_PART_VIEWS) \
  TOP_POWER_SOURCES=$(TOP_POWER_SOURCES)

.PHONY: top-abstract top-synth top-floorplan top-place top-check-floorplan top-check-place \
  top-check-selftest top-cts top-route top-final top-clean

# ABSTRACT
# One openroad session a corner: with several corners loaded, the fast view gets the slow
# clock-to-output.
top-abstract:
	@test -n "$(TOP_PART_ODB)" || { echo "top-abstract: PART_PLACED_ODB is not set"; exit 1; }
	@test -f "$(TOP_PART_ODB)" || { echo "top-abstract: $(TOP_PART_ODB) is missing, run the partition to placement first"; exit 1; }
	mkdir -p $(TOP_PART_VIEWS)
	rm -f $(TOP_PART_LEF) $(TOP_PART_LIBS)
	set -e; for pair in $(TOP_PART_CORNERS); do \
	  corner=$${pair%%:*}; \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_PART_CONFIG) \
	    WORK_HOME=$(TOP_PART_VIEWS) NUM_CORES=$(THREADS) CORNER=$${pair##*:} \
	    RUN_SCRIPT=$(TOP_ROOT)/flow/top/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    PART_CORNER=$$corner PART_PLACED_ODB=$(TOP_PART_ODB) \
	    PART_MODEL_SDC=$(TOP_ROOT)/flow/top/part_model.sdc PART_ABSTRACT_DIR=$(TOP_PART_VIEWS) \
	    'PART_CORNER_LIBS=$$(LIB_FILES)' run; \
	done
	@for view in $(TOP_PART_LEF) $(TOP_PART_LIBS); do \
	  test -s $$view || { echo "top-abstract: $$view was not written"; exit 1; }; \
	done
	@grep -q 'cell ("dqs_part")' $(TOP_PART_VIEWS)/dqs_part_placed_slow.lib || { echo "top-abstract: no dqs_part cell in the slow view"; exit 1; }
	@echo "Partition views in $(TOP_PART_VIEWS), from the placed database: estimates until the partition is routed"

$(TOP_PART_LEF) $(TOP_PART_LIBS) &: $(wildcard $(TOP_PART_ODB))
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/Makefile top-abstract

# SYNTHESIS, FLOORPLAN, PLACEMENT
top-synth: $(TOP_PART_LEF) $(TOP_PART_LIBS)
	@test -n "$(TOP_VERILOG_FILES)" || { echo "top-synth: no RTL in rtl/"; exit 1; }
	$(TOP_MAKE) synth

top-floorplan: top-synth
	$(TOP_MAKE) floorplan
	$(call top_check,$(TOP_RESULTS)/2_floorplan.odb,floorplan)

top-place: top-floorplan
	$(TOP_MAKE) place
	$(call top_check,$(TOP_PLACED_ODB),place)
	$(TOP_MAKE) TOP_PLACED_ODB=$(TOP_PLACED_ODB) TOP_PLACED_BOXES=$(TOP_WORK)/placed_boxes.txt \
	  RUN_SCRIPT=$(TOP_ROOT)/flow/top/placed_boxes.tcl RUN_LOG_NAME_STEM=placed_boxes run
	klayout -zz -r $(TOP_ROOT)/flow/top/placed_png.py -rd boxes=$(TOP_WORK)/placed_boxes.txt \
	  -rd png=$(TOP_WORK)/placed.png
	@test -s $(TOP_WORK)/placed.png || { echo "top-place: no picture written"; exit 1; }

# CHECKS
# Both modes' constraints on the floorplan and on the placed database.
top-check-floorplan:
	$(call top_check,$(TOP_RESULTS)/2_floorplan.odb,floorplan)

top-check-place:
	$(call top_check,$(TOP_PLACED_ODB),place)

define top_check
	set -e; for mode in func shift; do \
	  $(TOP_MAKE) TOP_CHECK_ODB=$(1) TOP_CHECK_SDC=$(TOP_ROOT)/constraints/dqs_top.$$mode.sdc TOP_CHECK_MODE=$$mode \
	    RUN_SCRIPT=$(TOP_ROOT)/flow/top/check_constraints.tcl RUN_LOG_NAME_STEM=check_$(2)_$$mode run; \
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

# LATER STAGES
top-cts top-route top-final:
	@echo "$@: the top flow ends at placement for now"; exit 1

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/objects $(TOP_WORK)/reports
