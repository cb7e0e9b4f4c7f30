# Hand-off views of the routed block: GDS, abstract LEF, Liberty at both corners, netlist, parasitics, SDC

HANDOFF_DIR := build/handoff

$(HANDOFF_DIR)/dpb_top.%.lib: $(FLOW_DIR)/final.slow.spef flow/handoff.tcl $(FLOW_SDC)
	@mkdir -p $(HANDOFF_DIR)
	CORNER=$* INPUT=$(FLOW_DIR)/final OUTPUT=$(HANDOFF_DIR)/dpb_top LAYOUT_THREADS=4 $(LAYOUT) flow/handoff.tcl \
		> $(HANDOFF_DIR)/handoff_$*.log 2>&1 || { tail -20 $(HANDOFF_DIR)/handoff_$*.log; exit 1; }
	mv $(HANDOFF_DIR)/dpb_top.lib $@

$(HANDOFF_DIR)/dpb_top.lef: $(HANDOFF_DIR)/dpb_top.slow.lib

handoff: $(FLOW_DIR)/final.gds $(HANDOFF_DIR)/dpb_top.slow.lib $(HANDOFF_DIR)/dpb_top.fast.lib
	cp $(FLOW_DIR)/final.gds $(HANDOFF_DIR)/dpb_top.gds
	cp $(FLOW_DIR)/final.v $(HANDOFF_DIR)/dpb_top.v
	cp $(FLOW_DIR)/final.def $(HANDOFF_DIR)/dpb_top.def
	cp $(FLOW_DIR)/final.slow.spef $(HANDOFF_DIR)/dpb_top.slow.spef
	cp $(FLOW_DIR)/final.fast.spef $(HANDOFF_DIR)/dpb_top.fast.spef
	cp constraints/dpb_func.sdc constraints/dpb_shift.sdc constraints/dpb_clocks_ports.tcl $(HANDOFF_DIR)/
	@ls -l $(HANDOFF_DIR)

.PHONY: handoff
