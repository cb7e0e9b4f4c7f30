# Third revision: the LOCKN loss filter, wired from the base's spare cells

METAL_DIR := build/metal
METAL_PATCH := eco/lockn_filter.patch
METAL_RTL := $(METAL_DIR)/rtl

# the patched copy of rtl/
$(METAL_DIR)/rtl.hash: FORCE
	$(call hashed,$@,$(wildcard rtl/*) $(METAL_PATCH))
$(METAL_RTL)/.patched: $(METAL_DIR)/rtl.hash
	rm -rf $(METAL_RTL) && mkdir -p $(METAL_RTL)
	cp rtl/* $(METAL_RTL)/
	patch -s -p1 -d $(METAL_DIR) < $(METAL_PATCH)
	touch $@

.PHONY: metal-rtl
metal-rtl: $(METAL_RTL)/.patched

# the filter wired from spare cells on the routed base: no cell added, moved or resized, the changed nets routed
# again, and the base's extraction, timing, GDS and checks
METAL_FLOW := $(METAL_DIR)/flow
METAL_REPORTS = $(METAL_FLOW)/reports
METAL_GATES := eco/lockn_filter_gates.tcl

$(METAL_FLOW)/final.hash: $(FLOW_DIR)/final.odb FORCE
	$(call hashed,$@,$(FLOW_DIR)/final.odb $(METAL_GATES) $(ROUTE_SETTINGS) flow/metal_patch.tcl flow/eco_reroute.tcl)
$(METAL_FLOW)/final.odb $(METAL_FLOW)/final.def $(METAL_FLOW)/final.v &: $(METAL_FLOW)/final.hash
	@mkdir -p $(METAL_FLOW)
	GATES=$(METAL_GATES) INPUT=$(FLOW_DIR)/final OUTPUT=$(METAL_FLOW)/final LAYOUT_THREADS=$(LAYOUT_THREADS) \
		$(LAYOUT) flow/metal_patch.tcl > $(METAL_FLOW)/final.log 2>&1 || { tail -20 $(METAL_FLOW)/final.log; exit 1; }
	@grep "^metal patch: [0-9]" $(METAL_FLOW)/final.log

$(eval $(call routed_outputs,$(METAL_FLOW)))

# routing, router DRC, macros, supplies, constraints and slack of the third revision
metal-route: $(METAL_FLOW)/final.gds $(METAL_REPORTS)/routed_timing_func.rpt $(METAL_REPORTS)/routed_timing_shift.rpt
	INPUT=$(METAL_FLOW)/final DRC_REPORT=$(METAL_FLOW)/final.drc LAYOUT_THREADS=4 $(LAYOUT) flow/route_checks.tcl \
		> $(METAL_REPORTS)/route_checks.log 2>&1; status=$$?; grep "route check" $(METAL_REPORTS)/route_checks.log; exit $$status

# the GDS layers whose shapes differ from the base's: the masks that the change needs
metal-masks: $(METAL_FLOW)/final.gds $(FLOW_DIR)/final.gds scripts/gds_layers.py
	@mkdir -p $(METAL_REPORTS)
	@set -o pipefail; python3 scripts/gds_layers.py $(FLOW_DIR)/final.gds $(METAL_FLOW)/final.gds | tee $(METAL_REPORTS)/masks.txt

# The comparison must reject a change that adds cells: the second revision against the base.
metal-masks-bad: $(ECO_FLOW)/final.gds $(FLOW_DIR)/final.gds scripts/gds_layers.py
	@mkdir -p $(METAL_REPORTS)
	! python3 scripts/gds_layers.py $(FLOW_DIR)/final.gds $(ECO_FLOW)/final.gds > $(METAL_REPORTS)/masks_bad.txt
	grep "^cells: .* DIFFERENT" $(METAL_REPORTS)/masks_bad.txt

.PHONY: metal-route metal-masks metal-masks-bad
