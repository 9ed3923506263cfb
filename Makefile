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
# Both levels to GDS and their views, the class-7 ECO and the top reassembled with it, then the
# sign-off command on the four configurations and our own checks. The checks run even when an
# earlier one fails, and the target fails if any did. With PART_VARIANT=repair or
# TOP_VARIANT=repair the repair stage of that level runs after its route, and everything after
# it, the ECO too, takes the repaired database.
SIGNOFF_OWN_CHECKS := scan-shift-part scan-shift-top xprop targets flat-timing wells part-eco-lef \
  flat-timing-eco
SIGNOFF_STEPS = part-final $(if $(filter repair,$(PART_VARIANT)),part-repair) part-views top-final \
  $(if $(filter repair,$(TOP_VARIANT)),top-repair) top-views part-eco part-eco-views top-eco
SIGNOFF_VARIANTS = -D part_variant=$(PART_VARIANT) -D top_variant=$(TOP_VARIANT)
SIGNOFF_PART_VIEWS = build/dqs_part/views$(if $(filter-out base,$(PART_VARIANT)),_$(PART_VARIANT))
SIGNOFF_ARGS_dqs_part     = -D part_variant=$(PART_VARIANT)
SIGNOFF_ARGS_dqs_top      = $(SIGNOFF_VARIANTS) -D part_lef=$(SIGNOFF_PART_VIEWS)/dqs_part.lef \
  -D part_slow_lib=$(SIGNOFF_PART_VIEWS)/dqs_part_ss.lib -D part_typical_lib=$(SIGNOFF_PART_VIEWS)/dqs_part_tt.lib \
  -D part_fast_lib=$(SIGNOFF_PART_VIEWS)/dqs_part_ff.lib
SIGNOFF_ARGS_dqs_part_eco = -D part_variant=$(PART_VARIANT)
SIGNOFF_ARGS_dqs_top_eco  = -D top_variant=$(TOP_VARIANT)

signoff: tools
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || { failed="$$failed $$step"; break; }; \
	done; \
	for level in dqs_part dqs_top dqs_part_eco dqs_top_eco; do \
	  case $$level in \
	    dqs_part) args="$(SIGNOFF_ARGS_dqs_part)";; \
	    dqs_top) args="$(SIGNOFF_ARGS_dqs_top)";; \
	    dqs_part_eco) args="$(SIGNOFF_ARGS_dqs_part_eco)";; \
	    dqs_top_eco) args="$(SIGNOFF_ARGS_dqs_top_eco)";; \
	  esac; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $$args --out build/signoff/$$level || failed="$$failed $$level"; \
	done; \
	for step in $(SIGNOFF_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"
