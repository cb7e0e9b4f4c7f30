# Second revision: the logic patch on the routed base, then the base's own finish, extraction, timing, GDS and checks

ECO_FLOW := $(ECO_DIR)/flow
ECO_REPORTS = $(ECO_FLOW)/reports
BASE_LIBERTY := $(PDK_ROOT)/$(PDK)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
ECO_STAGE = INPUT=$1 OUTPUT=$(ECO_FLOW)/$2 LAYOUT_THREADS=$(LAYOUT_THREADS) \
	$(LAYOUT) flow/$3 > $(ECO_FLOW)/$2.log 2>&1 || { tail -20 $(ECO_FLOW)/$2.log; exit 1; }

# the changed registers' cones, matched against the base netlist and its places
$(ECO_FLOW)/patch.hash: $(ECO_NETLIST) $(FLOW_DIR)/final.odb FORCE
	$(call hashed,$@,$(ECO_NETLIST) $(FLOW_DIR)/final.v $(FLOW_DIR)/final.def flow/eco_cones.py)
$(ECO_FLOW)/patch.tcl: $(ECO_FLOW)/patch.hash
	python3 flow/eco_cones.py $(FLOW_DIR)/final.v $(ECO_NETLIST) $@ --liberty $(BASE_LIBERTY) \
		--def $(FLOW_DIR)/final.def --macro $(notdir $(SRAM_VIEWS)) > $(ECO_FLOW)/patch.log 2>&1 || { tail -5 $(ECO_FLOW)/patch.log; exit 1; }
	@tail -1 $(ECO_FLOW)/patch.log

# the patch on the routed base: new cells placed in the packer region, changed nets routed again
$(ECO_FLOW)/9_patch.hash: $(ECO_FLOW)/patch.tcl FORCE
	$(call hashed,$@,$(FLOW_DIR)/final.odb $(ECO_FLOW)/patch.tcl $(ROUTE_SETTINGS) flow/scan_chains.tcl \
		$(FLOW_DIR)/4_stitch.log flow/eco_patch.tcl flow/eco_reroute.tcl)
$(ECO_FLOW)/9_patch.odb: $(ECO_FLOW)/9_patch.hash
	PATCH=$(ECO_FLOW)/patch.tcl STITCH_LOG=$(FLOW_DIR)/4_stitch.log $(call ECO_STAGE,$(FLOW_DIR)/final,9_patch,eco_patch.tcl)
	@grep "^eco patch:" $(ECO_FLOW)/9_patch.log

# repair of the patched cones on the extracted wires, and the changed nets routed again
$(ECO_FLOW)/9_sized.hash: $(ECO_FLOW)/9_patch.odb FORCE
	$(call hashed,$@,$(ECO_FLOW)/9_patch.odb $(ROUTE_SETTINGS) $(FLOW_SDC) flow/eco_repair.tcl flow/eco_reroute.tcl)
$(ECO_FLOW)/9_sized.odb: $(ECO_FLOW)/9_sized.hash
	$(call ECO_STAGE,$(ECO_FLOW)/9_patch,9_sized,eco_repair.tcl)
	@grep "^eco repair:" $(ECO_FLOW)/9_sized.log

# fill, final database, DEF and netlist
$(ECO_FLOW)/final.hash: $(ECO_FLOW)/9_sized.odb FORCE
	$(call hashed,$@,$(ECO_FLOW)/9_sized.odb $(ROUTE_SETTINGS) flow/finish.tcl)
$(ECO_FLOW)/final.odb $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v &: $(ECO_FLOW)/final.hash
	$(call ECO_STAGE,$(ECO_FLOW)/9_sized,final,finish.tcl)

$(eval $(call routed_outputs,$(ECO_FLOW)))

# routing, router DRC, macros, supplies, constraints and slack of the second revision
eco-route: $(ECO_FLOW)/final.gds $(ECO_REPORTS)/routed_timing_func.rpt $(ECO_REPORTS)/routed_timing_shift.rpt
	INPUT=$(ECO_FLOW)/final DRC_REPORT=$(ECO_FLOW)/9_sized.drc LAYOUT_THREADS=4 $(LAYOUT) flow/route_checks.tcl \
		> $(ECO_REPORTS)/route_checks.log 2>&1; status=$$?; grep "route check" $(ECO_REPORTS)/route_checks.log; exit $$status

.PHONY: eco-patch eco-route
eco-patch: $(ECO_FLOW)/9_patch.odb

# packer loop of both revisions on their extracted wires
$(ECO_REPORTS)/loop_base.rpt: $(FLOW_DIR)/final.slow.spef flow/loop_timing_routed.tcl
	@mkdir -p $(ECO_REPORTS)
	INPUT=$(FLOW_DIR)/final OUTPUT=$@ LAYOUT_THREADS=$(LAYOUT_THREADS) $(LAYOUT) flow/loop_timing_routed.tcl > $@.log 2>&1 \
		|| { tail -20 $@.log; exit 1; }
$(ECO_REPORTS)/loop_eco.rpt: $(ECO_FLOW)/final.slow.spef flow/loop_timing_routed.tcl
	@mkdir -p $(ECO_REPORTS)
	INPUT=$(ECO_FLOW)/final OUTPUT=$@ LAYOUT_THREADS=$(LAYOUT_THREADS) $(LAYOUT) flow/loop_timing_routed.tcl > $@.log 2>&1 \
		|| { tail -20 $@.log; exit 1; }

.PHONY: eco-loop
eco-loop: $(ECO_REPORTS)/loop_base.rpt $(ECO_REPORTS)/loop_eco.rpt
	@paste $(ECO_REPORTS)/loop_base.rpt.figures $(ECO_REPORTS)/loop_eco.rpt.figures | awk '{ printf "%-24s %8s %8s\n", $$1, $$2, $$4 }'

# The patch's own check must fail when one rewired pin is left out of its model.
eco-cones-bad: $(ECO_NETLIST)
	@mkdir -p $(ECO_FLOW)
	! python3 flow/eco_cones.py $(FLOW_DIR)/final.v $(ECO_NETLIST) $(ECO_FLOW)/patch_bad.tcl --liberty $(BASE_LIBERTY) \
		--def $(FLOW_DIR)/final.def --macro $(notdir $(SRAM_VIEWS)) --leave-out > $(ECO_FLOW)/patch_bad.log 2>&1
	@grep "left on\|differ on a third seed" $(ECO_FLOW)/patch_bad.log

.PHONY: eco-cones-bad
