# 4:2:2 with five and seven pixel engines, run from the repository root
# SIMULATE is the simulator's compile-and-run command (-f, --top, -G and plusargs), passed on from tools/sim.mk

BUILD_ENGINES := build/engines
DESIGN_LIST := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MODELS := tests/models/sky130_fd_sc_hd__sdlclkp_1.v tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

RUNS_5 := engines422 ycc422_10
RUNS_7 := engines422 ycc422_10 cta422 split

.PHONY: engines engines-5 engines-7
engines: engines-5 engines-7

$(BUILD_ENGINES)/files.f: design.json tests/engines/Makefile
	mkdir -p $(BUILD_ENGINES)
	printf '%s\n' $(DESIGN_LIST) $(MODELS) tb/dpb_tb.sv tests/engines/engines_tb.sv > $@

engines-5 engines-7: engines-%: $(BUILD_ENGINES)/files.f
	@test -n "$(SIMULATE)" || { echo "SIMULATE is not set"; exit 1; }
	@for run in $(RUNS_$*); do \
	  $(SIMULATE) -f $< --top engines_tb -GENGINES=$* +test=$$run +period_ns=9.259 \
	    > $(BUILD_ENGINES)/$*_$$run.log 2>&1; \
	  if grep -q "^BENCH PASS" $(BUILD_ENGINES)/$*_$$run.log; then echo "$* engines, $$run: pass"; \
	  else echo "$* engines, $$run: FAIL (see $(BUILD_ENGINES)/$*_$$run.log)"; exit 1; fi; \
	done
