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
