# Tool commands, thread counts and synthesis

SYNTHESIS := gatesyn
LAYOUT := laypnr -exit
PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_init -exit
# extraction, in the engine that sign-off uses
OPENROAD := openroad
SYNTH_THREADS ?= 4
SYNTH_EFFORT ?= medium
LAYOUT_THREADS ?= 8

# laypnr's own repair of a routed design, in place of the flow's incremental round
ROUTED_REPAIR := tools/routed_repair.tcl

SYNTH_DIR := build/synth
DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAM_VIEWS := build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8
SYNTH_NETLIST := $(SYNTH_DIR)/dpb_top.v

# Empty keeps the RTL's own NUM_ENGINES. DESIGN_HOME lets the constraints read the chain table in flow/.
NUM_ENGINES ?=

$(SYNTH_DIR)/inputs.hash: $(SRAM_VIEWS).lib $(SRAM_VIEWS).lef FORCE
	$(call hashed,$@,design.json $(DESIGN_FILES) tools/synth.tcl constraints/dpb_func.sdc \
		constraints/dpb_clocks_ports.tcl flow/scan_chains.tcl $(SRAM_VIEWS).lib $(SRAM_VIEWS).lef,NUM_ENGINES=$(NUM_ENGINES) SYNTH_EFFORT=$(SYNTH_EFFORT))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.hash
	DESIGN_HOME=$(CURDIR) SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_TOP=dpb_top NUM_ENGINES=$(NUM_ENGINES) \
		SYNTH_FILES="$(DESIGN_FILES)" SYNTH_SDC=constraints/dpb_func.sdc \
		SRAM_LIB=$(SRAM_VIEWS).lib SRAM_LEF=$(SRAM_VIEWS).lef \
		$(SYNTHESIS) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

.PHONY: synth
synth: $(SYNTH_NETLIST)
