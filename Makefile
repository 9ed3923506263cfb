# Build, test and sign-off of dqs_top and its partition dqs_part.

SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR := /tmp

THREADS ?= 4
SIGNOFF_JOBS ?= 12

-include flow/flow.mk
-include flow/top.mk
-include flow/repair.mk
-include model/murphi/model.mk
-include scripts/*.mk
-include eco/eco.mk

.PHONY: help tools bench ci ci-bench ci-mutants ci-flow ci-early views signoff

help:
	@echo "make bench      testbench runs on the RTL (Verilator)"
	@echo "make ci         what CI runs: lock, design and bench checks, mutants, placement of dqs_part, early checks"
	@echo "make part-place partition flow through global placement"
	@echo "make top-place  top flow through placement, on the partition's placed views"
	@echo "make model      Murphi models of the QM link and the port pipeline (outside CI)"
	@echo "make eco-rtl    the ECO's RTL: rtl/ copied to build/eco_rtl/ with the patches of eco/"
	@echo "make views      hand-off views of both levels, before and after the class-7 ECO"
	@echo "make signoff    both levels from RTL to GDS, the ECO, the sign-off command and our own checks (hours)"

# TOOLS
tools:
	@for tool in signoff verilator yosys openroad iverilog klayout python3; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# FUNCTION
bench:
	bash tests/run_bench.sh

ci-bench: tools
	signoff run signoff/dqs_top.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out build/signoff/ci_top_bench
	signoff run signoff/dqs_part.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out build/signoff/ci_part_bench

ci-mutants: tools
	signoff run signoff/dqs_top.toml --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_top_mutants

# FLOW
ci-flow: tools part-place check-floorplan check-floorplan-selftest

# The top is synthesized on the partition's views from placement, since CI does not route the
# partition.
ci-early: tools
	$(MAKE) --no-print-directory top-abstract top-synth TOP_PART_SOURCE=placed
	signoff run signoff/dqs_part.toml --early $(PART_PLACED_ODB) -j $(SIGNOFF_JOBS) --out build/signoff/ci_part_early
	signoff run signoff/dqs_top.toml --early $(TOP_SYNTH_NETLIST) -j $(SIGNOFF_JOBS) --out build/signoff/ci_top_early \
	  -D part_lef=build/part_abstract/dqs_part_placed.lef \
	  -D part_slow_lib=build/part_abstract/dqs_part_placed_slow.lib \
	  -D part_typical_lib=build/part_abstract/dqs_part_placed_typ.lib \
	  -D part_fast_lib=build/part_abstract/dqs_part_placed_fast.lib

ci: ci-bench ci-flow ci-early

# PICTURES
# Small pictures of the placed levels for runs/, coloured by port slice.
.PHONY: pictures
pictures:
	PICTURE_ODB=$(PART_PLACED_ODB) PICTURE_BOXES=build/dqs_part/placed_boxes.txt \
	  openroad -exit -no_init -no_splash scripts/placed_boxes.tcl > build/dqs_part/placed_boxes.log 2>&1
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/placed_picture.py -rd boxes=build/dqs_part/placed_boxes.txt \
	  -rd png=runs/dqs_part_placed.png -rd width=610 -rd height=500
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/scale_picture.py -rd src=build/dqs_part/final.png \
	  -rd dst=runs/dqs_part_routed.png -rd width=460 -rd height=400
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/scale_picture.py \
	  -rd src=build/dqs_top/reports/asap7/dqs_top/$(TOP_VARIANT)/final_all.webp.png \
	  -rd dst=runs/dqs_top_routed.png -rd width=880 -rd height=222

# HAND-OFF VIEWS
# Both levels before and after the class-7 ECO: GDS, LEF, Liberty at SS, TT and FF, netlist,
# SPEF of each corner and the SDC of each mode.
views: part-views part-handoff top-views part-eco-views top-eco-views
	$(MAKE) --no-print-directory part-handoff PART_VARIANT=eco

# SIGN-OFF
# Both levels to GDS and their hand-off views, the class-7 ECO and the top reassembled with it,
# then the sign-off command on the four configurations and our own checks (scripts/signoff.sh).
# Each build stage runs at the thread count of the run that made the signed layout, the top and the
# ECO side by side, and each step logs into build/signoff/logs. The checks run even when an
# earlier step fails, and the target fails if any did. With PART_VARIANT=base or TOP_VARIANT=base
# the repair stage of that level is left out, and everything after it takes the routed database.
signoff: tools
	MAKE='$(MAKE)' PART_VARIANT=$(PART_VARIANT) TOP_VARIANT=$(TOP_VARIANT) SIGNOFF_JOBS=$(SIGNOFF_JOBS) \
	  bash scripts/signoff.sh
