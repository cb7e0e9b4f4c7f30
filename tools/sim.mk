# Simulator commands and the simulations outside sign-off

SIMULATE := poppy sim
SIM_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_MODELS := tests/models/sky130_fd_sc_hd__sdlclkp_1.v tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# pixel engine counts other than the built one
test-engines:
	$(MAKE) -f tests/engines/Makefile engines SIMULATE="$(SIMULATE)"

# four-state reset check, and the deliberately unreset frequency word that it must reject
XCHECK_DIR := build/xcheck
XCHECK_RUN = $(SIMULATE) -f $1/files.f --top xcheck_tb > $1/xcheck.log 2>&1

xcheck:
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(SIM_RTL) $(SIM_MODELS) tests/xcheck/xcheck_tb.sv > $(XCHECK_DIR)/files.f
	@$(call XCHECK_RUN,$(XCHECK_DIR)); status=$$?; grep "^XCHECK" $(XCHECK_DIR)/xcheck.log; \
	  [ $$status -eq 0 ] && grep -q "^XCHECK PASS" $(XCHECK_DIR)/xcheck.log

xcheck-bad:
	@rm -rf $(XCHECK_DIR)/bad && mkdir -p $(XCHECK_DIR)/bad && cp -r rtl $(XCHECK_DIR)/bad/
	@patch -s -p1 -d $(XCHECK_DIR)/bad < tests/xcheck/unreset_freq_word.patch
	@printf '$(XCHECK_DIR)/bad/%s\n' $(SIM_RTL) > $(XCHECK_DIR)/bad/files.f
	@printf '%s\n' $(SIM_MODELS) tests/xcheck/xcheck_tb.sv >> $(XCHECK_DIR)/bad/files.f
	@! $(call XCHECK_RUN,$(XCHECK_DIR)/bad)
	@grep "pll_freq_word unknown" $(XCHECK_DIR)/bad/xcheck.log | head -3
	@grep "^XCHECK FAIL" $(XCHECK_DIR)/bad/xcheck.log

# scan shift through every chain of the routed netlist, and a netlist with one chain broken
SCAN_DIR := build/scan
SCAN_RUN = $(SIMULATE) -nospecify -DFUNCTIONAL -DUNIT_DELAY= $(CELL_MODELS)/primitives.v \
	$(CELL_MODELS)/sky130_fd_sc_hd.v tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.v $1 \
	tests/scan/scan_tb.sv --top scan_tb +chains=$(SCAN_DIR)/chains.hex > $2 2>&1

$(SCAN_DIR)/routed.v: build/flow/final.def scripts/scan_netlist.tcl
	@mkdir -p $(SCAN_DIR)
	INPUT=build/flow/final.def OUTPUT=$@ LAYOUT_THREADS=$(LAYOUT_THREADS) $(LAYOUT) scripts/scan_netlist.tcl \
		> $(SCAN_DIR)/netlist.log 2>&1 || { tail -20 $(SCAN_DIR)/netlist.log; exit 1; }

$(SCAN_DIR)/chains.hex $(SCAN_DIR)/broken.v &: $(SCAN_DIR)/routed.v scripts/scan_chains.py
	python3 scripts/scan_chains.py $< build/flow/4_stitch.log $(SCAN_DIR)/chains.hex \
		--broken $(SCAN_DIR)/broken.v > $(SCAN_DIR)/chains.txt
	@grep "scan flops$$" $(SCAN_DIR)/chains.txt

scan-sim: $(SCAN_DIR)/chains.hex
	@$(call SCAN_RUN,$(SCAN_DIR)/routed.v,$(SCAN_DIR)/scan.log); status=$$?; grep "^SCAN" $(SCAN_DIR)/scan.log; \
	  [ $$status -eq 0 ] && grep -q "^SCAN PASS" $(SCAN_DIR)/scan.log

scan-sim-bad: $(SCAN_DIR)/chains.hex
	@! $(call SCAN_RUN,$(SCAN_DIR)/broken.v,$(SCAN_DIR)/broken.log)
	@grep "^SCAN FAIL" $(SCAN_DIR)/broken.log

.PHONY: test-engines xcheck xcheck-bad scan-sim scan-sim-bad

# the packer alone against the slot rules, on the base at the widths it splits correctly, and the base
# with SPLIT_ANY set, which it must fail
PACKER_DIR := build/packer_split
PACKER_RUN = $(SIMULATE) --threads 4 rtl/sync_bit.sv rtl/config_load.sv $1 tests/packer_split/packer_split_tb.sv \
	--top packer_split_tb $2 > $3 2>&1

packer-split:
	@mkdir -p $(PACKER_DIR)
	@$(call PACKER_RUN,rtl/pixel_packer.sv,+seed=1,$(PACKER_DIR)/base.log); status=$$?; \
	  grep "^PACKER" $(PACKER_DIR)/base.log; [ $$status -eq 0 ] && grep -q "^PACKER PASS" $(PACKER_DIR)/base.log

packer-split-bad:
	@mkdir -p $(PACKER_DIR)
	@! $(call PACKER_RUN,rtl/pixel_packer.sv,+seed=1 +split_any,$(PACKER_DIR)/bad.log)
	@grep "^mismatch" $(PACKER_DIR)/bad.log | head -3
	@grep "^PACKER FAIL" $(PACKER_DIR)/bad.log

.PHONY: packer-split packer-split-bad

# port traces of the routed netlists against their RTL, and of the base netlist with one gate changed
TRACES_DIR := build/traces
BASE_NETLIST ?= build/flow/final.v

# Variables start at zero, which fills the SRAM model's words, so that lines read before they are written
# (after a link reset or an underflow) show the same words in both. The kit's flops still start unknown.
TRACES_RTL_RUN = $(SIMULATE) --threads 4 --x-initial 0 $(SIM_MODELS) --top trace_tb
TRACES_NETLIST_RUN = $(SIMULATE) --threads 4 --x-initial 0 -nospecify -DFUNCTIONAL -DUNIT_DELAY= $(CELL_MODELS)/primitives.v \
	$(CELL_MODELS)/sky130_fd_sc_hd.v tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.v --top trace_tb
TRACES = python3 scripts/netlist_traces.py --rtl-command "$(TRACES_RTL_RUN)" --netlist-command "$(TRACES_NETLIST_RUN)" \
	--rtl $1 --design $2 --netlist $3 --out $4 $5

traces-routed: $(BASE_NETLIST)
	@mkdir -p $(TRACES_DIR)
	@set -o pipefail; $(call TRACES,.,design.json,$<,$(TRACES_DIR)/routed) | tee $(TRACES_DIR)/routed.log

# The second revision: its routed netlist against a copy of rtl/ with the ECO patch, over its own runs.
# Where its flow leaves only a DEF, set ECO_ROUTED_NETLIST=$(TRACES_DIR)/eco-routed.v to write one from it.
ECO_DESIGN ?= eco/design.json
ECO_ROUTED_NETLIST ?= build/eco/flow/final.v
ECO_DEF ?= build/eco/flow/final.def

# The DEF is not a prerequisite, so that this rule never starts a layout run.
$(TRACES_DIR)/eco-routed.v:
	@test -f $(ECO_DEF) || { echo "no routed DEF at $(ECO_DEF)"; exit 1; }
	@mkdir -p $(TRACES_DIR)
	INPUT=$(ECO_DEF) OUTPUT=$@ LAYOUT_THREADS=4 $(LAYOUT) scripts/scan_netlist.tcl \
		> $(TRACES_DIR)/eco-routed.log 2>&1 || { tail -20 $(TRACES_DIR)/eco-routed.log; exit 1; }

# The design file names the patched copy of rtl/ that eco-rtl makes, from the project's root.
traces-routed-eco: $(ECO_DESIGN) $(ECO_ROUTED_NETLIST) eco-rtl
	@mkdir -p $(TRACES_DIR)
	@set -o pipefail; $(call TRACES,.,$(ECO_DESIGN),$(ECO_ROUTED_NETLIST),$(TRACES_DIR)/eco) | tee $(TRACES_DIR)/eco.log

# A NAND of the lane 0 8b/10b encoder made a NOR of the same drive and pins. The comparison must fail on
# differing traces, not on a simulation that could not run.
TRACES_BAD_GATE := 'gen_vbo[0].u_vbo_lane._0616_' sky130_fd_sc_hd__nor2_1

traces-routed-bad: $(BASE_NETLIST)
	@mkdir -p $(TRACES_DIR)
	@! $(call TRACES,.,design.json,$<,$(TRACES_DIR)/bad,--swap-cell $(TRACES_BAD_GATE)) > $(TRACES_DIR)/bad.log 2>&1
	@grep -v ": identical from" $(TRACES_DIR)/bad.log
	@grep -q ": differ from" $(TRACES_DIR)/bad.log && ! grep -q "could not compare" $(TRACES_DIR)/bad.log

.PHONY: traces-routed traces-routed-eco traces-routed-bad

# the second revision's runs outside sign-off, and the first revision's RTL, which must fail them
ECO_SIMULATE := $(SIMULATE) --threads 1 --build-threads 2

test-eco:
	@$(MAKE) -s -f tests/eco/Makefile eco-engines eco-extra SIMULATE="$(ECO_SIMULATE)"

test-eco-bad:
	@$(MAKE) -s -f tests/eco/Makefile eco-base-bad SIMULATE="$(ECO_SIMULATE)" NO_ASSERT=--no-assert

.PHONY: test-eco test-eco-bad

# the MSA crossing bench, whose wire delays need the default event-driven four-state mode
MSA_CROSSING_RUN = $(SIMULATE) --threads 1 --build-threads 2 -f $1 --top msa_crossing_tb > $2 2>&1

# The configuration crossing bench, also event-driven for its wire delays. CONFIG_CROSSING_HELD builds it for a
# config_load without data ports, whose destination copies the held registers themselves.
CONFIG_CROSSING_RUN = $(SIMULATE) --threads 1 --build-threads 2 $3 -f $1 --top config_crossing_tb > $2 2>&1
CONFIG_CROSSING_HELD := -DCOPY_HELD
