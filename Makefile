# Sweetflag-DPB build: RTL checks, testbench, layout and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD  := build
TOP    := dpb_top
PYTHON ?= python3
RTL    := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONFIG := signoff/dpb.toml

help:
	@echo "test       what CI runs: function checks, layout to GDS, early sign-off, own checks, equivalence"
	@echo "bench      sign-off's lock, design and bench checks on the sources"
	@echo "function   bench plus coverage and mutants"
	@echo "cases      regenerate tests/cases from the reference model"
	@echo "synth place placed-timing picture check-floorplan early   layout steps"
	@echo "test-engines xcheck xcheck-bad scan-sim   own simulations"
	@echo "route      layout to GDS with the routed checks"
	@echo "equiv      synthesized and placed netlists against the RTL; equiv-routed the routed one"
	@echo "handoff    GDS, abstract LEF, Liberty, netlist, parasitics and SDC of the routed block"
	@echo "eco-route  the second revision: the ECO patched onto the routed base, to GDS with the routed checks"
	@echo "handoff-eco, traces-routed, traces-routed-eco, pin-order   hand-off views, trace comparisons, pin order"
	@echo "metal-route, metal-masks, handoff-metal, traces-routed-metal   the third revision: spares rewired in metal"
	@echo "repairs    release 1.3's port defect runs on the three revisions; repairs-1.2-bad and repairs-1.3-bad the runs"
	@echo "           that must fail on release 1.2 and on release 1.3 before its frame start mends"
	@echo "msa-crossing   Mvid and Nvid into the clock steering over delayed wires; msa-crossing-bad the same on 875b247"
	@echo "config-crossing   held configuration into a pixel-domain copy over delayed wires; config-crossing-bad the same on 4471120"
	@echo "signoff    the three revisions to GDS, the own checks, the hand-off views and every check of the sign-off command"

# RTL
lint:
	verilator --lint-only -Wall --timescale-override 1ns/1ps -Wno-SYNCASYNCNET -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
	  --top-module $(TOP) $(RTL) tests/models/*.v

# Test cases from the reference model
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases
	$(PYTHON) model/gen_eco_cases.py --out tests/cases
	$(PYTHON) model/gen_metal_cases.py --out tests/cases
	$(PYTHON) model/gen_reset_cases.py --out tests/cases
	$(PYTHON) model/gen_output_cases.py --out tests/cases
	$(PYTHON) model/gen_link_cases.py --out tests/cases

model-test:
	cd model && $(PYTHON) -m unittest discover -s . 2>&1 | tail -3

# Sign-off's function checks on the sources
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# Port traces against the reference RTL: the first revision of the current specification that passes
# every bench run. The symbols run sends a marker group that mixes BS and SR, before which release 1.3
# keeps the line that the reference cut short, the cta422 run's frames begin before a line boundary in
# normal mode, and the ahb run's back-to-back writes are copied a cycle later through the stable word, so
# each of these three runs is compared with that one mend taken out.
TRACE_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(p.split("=")[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')
compare-traces:
	$(PYTHON) scripts/compare_traces.py $$(cat tests/traces/reference.txt) work --runs $(filter-out symbols cta422 ahb,$(TRACE_RUNS))
	$(PYTHON) scripts/compare_traces.py $$(cat tests/traces/reference.txt) work --runs symbols \
	  --patch tests/traces/without_marker_mend.patch
	$(PYTHON) scripts/compare_traces.py $$(cat tests/traces/reference.txt) work --runs cta422 \
	  --patch tests/traces/without_normal_start.patch
	$(PYTHON) scripts/compare_traces.py $$(cat tests/traces/reference.txt) work --runs ahb \
	  --patch tests/traces/without_stable_word.patch

# Early sign-off on the placed layout
early: $(BUILD)/flow/5_placed.odb
	signoff run $(CONFIG) --early $(BUILD)/flow/5_placed.def --out $(BUILD)/signoff/early

# The three revisions from the sources to GDS, with the own checks, the hand-off views and every check of the
# sign-off command. The second and third revisions are patched onto the base's routed database, and the whole
# sign-off runs go one after the other, since each takes most of the machine's memory.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
BASE_CHECKS := route check-floorplan clock-report-routed scan-sim equiv-routed traces-routed xcheck pin-order repairs \
	repairs-1.2-bad repairs-1.3-bad repairs-1.3-split-perf-bad repairs-1.3-normal-bad msa-crossing msa-crossing-bad \
	config-crossing config-crossing-bad
ECO_CHECKS := eco-route eco-scan-sim traces-routed-eco pin-order-eco packer-split-eco test-eco equiv-eco
METAL_CHECKS := metal-route metal-masks metal-scan-sim traces-routed-metal pin-order-metal equiv-metal metal-base-bad \
	metal-mutants

signoff: signoff-base signoff-eco signoff-metal

signoff-base: $(BASE_CHECKS) handoff
	signoff run $(CONFIG) --out $(BUILD)/signoff/dpb $(SIGNOFF_FLAGS)

signoff-eco: signoff-base $(ECO_CHECKS) handoff-eco
	signoff run $(CONFIG) -D variant=eco --out $(BUILD)/signoff/dpb-eco $(SIGNOFF_FLAGS)

signoff-metal: signoff-eco $(METAL_CHECKS) handoff-metal
	signoff run $(CONFIG) -D variant=metal --out $(BUILD)/signoff/dpb-metal $(SIGNOFF_FLAGS)

include tools/tools.mk
include tools/sim.mk
include tools/equiv.mk
include tools/eco.mk
include flow/flow.mk
include flow/eco.mk
include flow/metal.mk
include tools/metal.mk
include flow/handoff.mk
include tests/metal/Makefile
include tests/repairs/Makefile
include tests/msa_crossing/Makefile
include tests/config_crossing/Makefile

# What CI runs, in two lanes side by side. The function checks read only the sources and run beside the
# layout. Early sign-off and the equivalence checker's bad case start once their inputs exist, and -o keeps
# those inputs from being remade by a second make.
CI_LOG := $(BUILD)/ci
test: lint model-test
	@mkdir -p $(CI_LOG)
	@$(MAKE) --no-print-directory test-function > $(CI_LOG)/function.log 2>&1 & function=$$!; \
	  $(MAKE) --no-print-directory test-layout; layout=$$?; \
	  wait $$function; function_status=$$?; \
	  echo "== function lane"; cat $(CI_LOG)/function.log; \
	  echo "test: layout lane exit $$layout, function lane exit $$function_status"; \
	  [ $$layout -eq 0 ] && [ $$function_status -eq 0 ]

test-function: function test-engines xcheck xcheck-bad repairs msa-crossing config-crossing

test-layout: place
	@$(MAKE) --no-print-directory -o $(FLOW_DIR)/5_placed.odb early > $(CI_LOG)/early.log 2>&1 & early=$$!; \
	  $(MAKE) --no-print-directory -o $(SYNTH_NETLIST) EQUIV_THREADS=2 equiv-bad > $(CI_LOG)/equiv_bad.log 2>&1 & bad=$$!; \
	  $(MAKE) --no-print-directory placed-timing check-floorplan check-floorplan-bad clock-report clock-report-bad \
	    route scan-sim scan-sim-bad equiv-routed metal-route; layout=$$?; \
	  wait $$early; early_status=$$?; wait $$bad; bad_status=$$?; \
	  echo "== early sign-off"; cat $(CI_LOG)/early.log; echo "== equivalence, bad case"; cat $(CI_LOG)/equiv_bad.log; \
	  [ $$layout -eq 0 ] && [ $$early_status -eq 0 ] && [ $$bad_status -eq 0 ]

.PHONY: help lint cases model-test bench function compare-traces early signoff signoff-base signoff-eco signoff-metal test \
	test-function test-layout
