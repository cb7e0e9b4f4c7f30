# Third revision: synthesis of the patched RTL, its equivalence, the scan shift and the port traces

METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_NETLIST := $(METAL_SYNTH_DIR)/dpb_top.v
METAL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/metal.json"))["files"]))')

$(METAL_SYNTH_DIR)/inputs.hash: $(METAL_RTL)/.patched $(SRAM_VIEWS).lib $(SRAM_VIEWS).lef FORCE
	$(call hashed,$@,eco/metal.json $(METAL_FILES) tools/synth.tcl constraints/dpb_func.sdc \
		constraints/dpb_clocks_ports.tcl flow/scan_chains.tcl $(SRAM_VIEWS).lib $(SRAM_VIEWS).lef,NUM_ENGINES=$(NUM_ENGINES) SYNTH_EFFORT=$(SYNTH_EFFORT))

$(METAL_NETLIST): $(METAL_SYNTH_DIR)/inputs.hash
	DESIGN_HOME=$(CURDIR) SYNTH_DIR=$(METAL_SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_TOP=dpb_top NUM_ENGINES=$(NUM_ENGINES) \
		SYNTH_FILES="$(METAL_FILES)" SYNTH_SDC=constraints/dpb_func.sdc \
		SRAM_LIB=$(SRAM_VIEWS).lib SRAM_LEF=$(SRAM_VIEWS).lef \
		$(SYNTHESIS) tools/synth.tcl > $(METAL_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(METAL_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(METAL_SYNTH_DIR)/synth.log

.PHONY: metal-synth
metal-synth: $(METAL_NETLIST)

# The patched RTL's synthesized netlist against the patched RTL. Sign-off's equiv check carries the routed
# netlist, whose new registers are spare flops of other names, to this one.
$(EQUIV_DIR)/metal/in/net.v: $(METAL_NETLIST)
	@mkdir -p $(@D)
	cp $< $@
$(EQUIV_DIR)/metal/in/ref.v: $(METAL_RTL)/.patched $(SRAM_VIEWS).lib
	$(call EQUIV_REF,$(METAL_FILES),metal)
$(EQUIV_DIR)/metal/job.yaml: EQUIV_HINTS = $(METAL_SYNTH_DIR)/stages

.PHONY: equiv-metal
equiv-metal: $(EQUIV_DIR)/metal/in/net.v $(EQUIV_DIR)/metal/in/ref.v $(EQUIV_DIR)/metal/job.yaml
	@$(call EQUIV_RUN,metal); [ $$status -eq 0 ]

# Scan shift through every chain of the third revision's routed netlist. The patch keeps every chain as the
# base's stitch stage made it, so the base's chain table serves, and a netlist with one chain broken must fail.
METAL_SCAN_DIR := $(METAL_DIR)/scan
METAL_SCAN_RUN = $(SIMULATE) -nospecify -DFUNCTIONAL -DUNIT_DELAY= $(CELL_MODELS)/primitives.v \
	$(CELL_MODELS)/sky130_fd_sc_hd.v tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.v $1 \
	tests/scan/scan_tb.sv --top scan_tb +chains=$(METAL_SCAN_DIR)/chains.hex > $2 2>&1

$(METAL_SCAN_DIR)/routed.v: $(METAL_FLOW)/final.def scripts/scan_netlist.tcl
	@mkdir -p $(METAL_SCAN_DIR)
	INPUT=$(METAL_FLOW)/final.def OUTPUT=$@ LAYOUT_THREADS=$(LAYOUT_THREADS) $(LAYOUT) scripts/scan_netlist.tcl \
		> $(METAL_SCAN_DIR)/netlist.log 2>&1 || { tail -20 $(METAL_SCAN_DIR)/netlist.log; exit 1; }

$(METAL_SCAN_DIR)/chains.hex $(METAL_SCAN_DIR)/broken.v &: $(METAL_SCAN_DIR)/routed.v scripts/scan_chains.py
	python3 scripts/scan_chains.py $< $(FLOW_DIR)/4_stitch.log $(METAL_SCAN_DIR)/chains.hex \
		--broken $(METAL_SCAN_DIR)/broken.v > $(METAL_SCAN_DIR)/chains.txt
	@grep "scan flops$$" $(METAL_SCAN_DIR)/chains.txt

metal-scan-sim: $(METAL_SCAN_DIR)/chains.hex
	@$(call METAL_SCAN_RUN,$(METAL_SCAN_DIR)/routed.v,$(METAL_SCAN_DIR)/scan.log); status=$$?; grep "^SCAN" $(METAL_SCAN_DIR)/scan.log; \
	  [ $$status -eq 0 ] && grep -q "^SCAN PASS" $(METAL_SCAN_DIR)/scan.log

metal-scan-sim-bad: $(METAL_SCAN_DIR)/chains.hex
	@! $(call METAL_SCAN_RUN,$(METAL_SCAN_DIR)/broken.v,$(METAL_SCAN_DIR)/broken.log)
	@grep "^SCAN FAIL" $(METAL_SCAN_DIR)/broken.log

# port traces of the routed netlist against the patched RTL, over the third revision's runs
traces-routed-metal: eco/metal.json $(METAL_FLOW)/final.v metal-rtl
	@mkdir -p $(TRACES_DIR)
	@set -o pipefail; $(call TRACES,.,eco/metal.json,$(METAL_FLOW)/final.v,$(TRACES_DIR)/metal) | tee $(TRACES_DIR)/metal.log

.PHONY: metal-scan-sim metal-scan-sim-bad traces-routed-metal
