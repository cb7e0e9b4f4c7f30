# ECO trial: the committed tree and a patched copy, each synthesized and its packer loop timed

ECO_TRIAL := build/eco-trial
ECO_PATCH := eco/split_any.patch

# One synthesis at a time, so the trial stays within the synthesis thread count.
ECO_SYNTH = cd $(ECO_TRIAL)/$1 && mkdir -p synth && DESIGN_HOME=$$PWD SYNTH_DIR=$$PWD/synth \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_TOP=dpb_top NUM_ENGINES=$(NUM_ENGINES) \
	SYNTH_FILES="$(DESIGN_FILES)" SYNTH_SDC=constraints/dpb_func.sdc \
	SRAM_LIB=$(CURDIR)/$(SRAM_VIEWS).lib SRAM_LEF=$(CURDIR)/$(SRAM_VIEWS).lef \
	$(SYNTHESIS) tools/synth.tcl > synth/synth.log 2>&1 || { tail -20 synth/synth.log; exit 1; }

ECO_TIMING = cd $(ECO_TRIAL)/$1 && mkdir -p build/flow && ln -sfn $(CURDIR)/build/flow/views build/flow/views && \
	NETLIST=synth/dpb_top.v OUTPUT=synth/loop_timing.rpt LAYOUT_THREADS=$(LAYOUT_THREADS) \
	$(LAYOUT) $(CURDIR)/eco/loop_timing.tcl > synth/loop_timing.log 2>&1 || { tail -20 synth/loop_timing.log; exit 1; }

# Both copies come from the last commit, so work in progress never enters the comparison.
.PHONY: eco-trial eco-trial-rtl
eco-trial-rtl: $(ECO_PATCH)
	rm -rf $(ECO_TRIAL)/base $(ECO_TRIAL)/eco
	mkdir -p $(ECO_TRIAL)/base $(ECO_TRIAL)/eco
	git archive HEAD | tar -x -C $(ECO_TRIAL)/base
	git archive HEAD | tar -x -C $(ECO_TRIAL)/eco
	patch -p1 -d $(ECO_TRIAL)/eco < $(ECO_PATCH)
	cd $(ECO_TRIAL)/eco && verilator --lint-only -Wall -Wno-SYNCASYNCNET -Wno-DECLFILENAME \
		--top-module pixel_packer rtl/sync_bit.sv rtl/config_load.sv rtl/pixel_packer.sv
	cd $(ECO_TRIAL)/eco && TMPDIR=/tmp yosys -q -p "read_slang rtl/sync_bit.sv rtl/config_load.sv \
		rtl/pixel_packer.sv --top pixel_packer; hierarchy -check -top pixel_packer"

eco-trial: eco-trial-rtl $(SRAM_VIEWS).lib $(SRAM_VIEWS).lef
	$(call ECO_SYNTH,base)
	$(call ECO_SYNTH,eco)
	$(call ECO_TIMING,base)
	$(call ECO_TIMING,eco)
	@for tree in base eco; do grep -h "FLOW-040" $(ECO_TRIAL)/$$tree/synth/synth.log; done
	@paste $(ECO_TRIAL)/base/synth/loop_timing.rpt.figures $(ECO_TRIAL)/eco/synth/loop_timing.rpt.figures \
		| awk '{ printf "%-34s %10s %10s\n", $$1, $$2, $$4 }'

# the patched packer alone against the slot rules, at every width with SPLIT_ANY set
PACKER_ECO_DIR := build/packer_split/eco

packer-split-eco: $(ECO_PATCH)
	@rm -rf $(PACKER_ECO_DIR) && mkdir -p $(PACKER_ECO_DIR)/rtl && cp rtl/pixel_packer.sv $(PACKER_ECO_DIR)/rtl/
	@patch -s -p1 -d $(PACKER_ECO_DIR) < $(ECO_PATCH)
	@$(call PACKER_RUN,$(PACKER_ECO_DIR)/rtl/pixel_packer.sv,+seed=1 +split_any,$(PACKER_ECO_DIR)/eco.log); \
	  status=$$?; grep "^PACKER" $(PACKER_ECO_DIR)/eco.log; \
	  [ $$status -eq 0 ] && grep -q "^PACKER PASS" $(PACKER_ECO_DIR)/eco.log

.PHONY: packer-split-eco

# Second revision: the patched copy of rtl/ and its synthesis, with the base's script and settings
ECO_DIR := build/eco
ECO_RTL := $(ECO_DIR)/rtl
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/dpb_top.v
ECO_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

$(ECO_DIR)/rtl.hash: FORCE
	$(call hashed,$@,$(wildcard rtl/*) $(ECO_PATCH))
$(ECO_RTL)/.patched: $(ECO_DIR)/rtl.hash
	rm -rf $(ECO_RTL) && mkdir -p $(ECO_RTL)
	cp rtl/* $(ECO_RTL)/
	patch -s -p1 -d $(ECO_DIR) < $(ECO_PATCH)
	touch $@

$(ECO_SYNTH_DIR)/inputs.hash: $(ECO_RTL)/.patched $(SRAM_VIEWS).lib $(SRAM_VIEWS).lef FORCE
	$(call hashed,$@,eco/design.json $(ECO_FILES) tools/synth.tcl constraints/dpb_func.sdc \
		constraints/dpb_clocks_ports.tcl flow/scan_chains.tcl $(SRAM_VIEWS).lib $(SRAM_VIEWS).lef,NUM_ENGINES=$(NUM_ENGINES) SYNTH_EFFORT=$(SYNTH_EFFORT))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.hash
	DESIGN_HOME=$(CURDIR) SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_TOP=dpb_top NUM_ENGINES=$(NUM_ENGINES) \
		SYNTH_FILES="$(ECO_FILES)" SYNTH_SDC=constraints/dpb_func.sdc \
		SRAM_LIB=$(SRAM_VIEWS).lib SRAM_LEF=$(SRAM_VIEWS).lef \
		$(SYNTHESIS) tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(ECO_SYNTH_DIR)/synth.log

.PHONY: eco-rtl eco-synth
eco-rtl: $(ECO_RTL)/.patched
eco-synth: $(ECO_NETLIST)

# scan shift through every chain of the second revision's routed netlist, with the chain table of its patch stage,
# and a netlist with one chain broken
ECO_SCAN_DIR := $(ECO_DIR)/scan
ECO_SCAN_RUN = $(SIMULATE) -nospecify -DFUNCTIONAL -DUNIT_DELAY= $(CELL_MODELS)/primitives.v \
	$(CELL_MODELS)/sky130_fd_sc_hd.v tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.v $1 \
	tests/scan/scan_tb.sv --top scan_tb +chains=$(ECO_SCAN_DIR)/chains.hex > $2 2>&1

$(ECO_SCAN_DIR)/routed.v: $(ECO_DIR)/flow/final.def scripts/scan_netlist.tcl
	@mkdir -p $(ECO_SCAN_DIR)
	INPUT=$(ECO_DIR)/flow/final.def OUTPUT=$@ LAYOUT_THREADS=$(LAYOUT_THREADS) $(LAYOUT) scripts/scan_netlist.tcl \
		> $(ECO_SCAN_DIR)/netlist.log 2>&1 || { tail -20 $(ECO_SCAN_DIR)/netlist.log; exit 1; }

$(ECO_SCAN_DIR)/chains.hex $(ECO_SCAN_DIR)/broken.v &: $(ECO_SCAN_DIR)/routed.v scripts/scan_chains.py
	python3 scripts/scan_chains.py $< $(ECO_DIR)/flow/9_patch.chains $(ECO_SCAN_DIR)/chains.hex \
		--broken $(ECO_SCAN_DIR)/broken.v > $(ECO_SCAN_DIR)/chains.txt
	@grep "scan flops$$" $(ECO_SCAN_DIR)/chains.txt

eco-scan-sim: $(ECO_SCAN_DIR)/chains.hex
	@$(call ECO_SCAN_RUN,$(ECO_SCAN_DIR)/routed.v,$(ECO_SCAN_DIR)/scan.log); status=$$?; grep "^SCAN" $(ECO_SCAN_DIR)/scan.log; \
	  [ $$status -eq 0 ] && grep -q "^SCAN PASS" $(ECO_SCAN_DIR)/scan.log

eco-scan-sim-bad: $(ECO_SCAN_DIR)/chains.hex
	@! $(call ECO_SCAN_RUN,$(ECO_SCAN_DIR)/broken.v,$(ECO_SCAN_DIR)/broken.log)
	@grep "^SCAN FAIL" $(ECO_SCAN_DIR)/broken.log

.PHONY: eco-scan-sim eco-scan-sim-bad

# Second revision's synthesized netlist against the patched RTL. Sign-off's equiv check carries the routed
# netlist to this one, so the two together stand for its RTL check, which does not pair the engines' product
# registers on this revision (signoff/pending).
$(EQUIV_DIR)/eco/in/net.v: $(ECO_NETLIST)
	@mkdir -p $(@D)
	cp $< $@
$(EQUIV_DIR)/eco/in/ref.v: $(ECO_RTL)/.patched $(SRAM_VIEWS).lib
	$(call EQUIV_REF,$(ECO_FILES),eco)
$(EQUIV_DIR)/eco/job.yaml: EQUIV_HINTS = $(ECO_SYNTH_DIR)/stages

.PHONY: equiv-eco
equiv-eco: $(EQUIV_DIR)/eco/in/net.v $(EQUIV_DIR)/eco/in/ref.v $(EQUIV_DIR)/eco/job.yaml
	@$(call EQUIV_RUN,eco); [ $$status -eq 0 ]
