# The third revision's runs outside sign-off, included by the top Makefile:
#   metal-base-bad  the new runs on the first revision's RTL, each of which must fail
#   metal-mutants   the new runs on hand-made mutants of the LOCKN loss filter, each of which must be caught
# METAL_SIMULATE is the simulator's compile-and-run command, with the thread limits that tools/sim.mk
# gives the second revision's runs.

METAL_SIMULATE ?= $(ECO_SIMULATE)
METAL_RUNS := metal_lockn
METAL_LOGS := $(METAL_DIR)/runs
METAL_MUTANT_DIR := $(METAL_DIR)/mutants
METAL_BENCH := tests/models/sky130_fd_sc_hd__sdlclkp_1.v tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/dpb_tb.sv
METAL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/metal.json"))["files"]))')
BASE_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Mutants that a run must catch, and those that no run can: the count only decides in ALN and data,
# and neither state is reached without a low read in CDR, which clears it. Its reset value and its
# saturation therefore never show at the ports. With bit 1 inverted where it is read, the count reads
# 2, 1, 0, 3, 6, 5, 4 and 7 on consecutive high reads, so the eighth still meets 7.
METAL_MUTANTS := limit_six no_clear count_alone filter_in_cdr raw_in_aln raw_in_data
METAL_EQUIVALENT := wrapping reset_seven no_reset bit_one_inverted

# A run passes on BENCH PASS alone. A failed run must show a wrong lane word, a wrong register value
# or a frame never found, not only a crash or a bad script.
METAL_RUN = $(METAL_SIMULATE) -f $1 --top dpb_tb +test=$2 +period_ns=9.259 > $3 2>&1
METAL_WORD_FAULT := ERROR frame [0-9]+ line [0-9]+ cycle [0-9]+ lane|ERROR trace cycle
METAL_FAULT := $(METAL_WORD_FAULT)|ERROR op [0-9]+ read|^watchdog: .* not found

.PHONY: metal-base-bad metal-mutants metal-good

$(METAL_LOGS)/base.f: design.json tests/metal/Makefile
	@mkdir -p $(METAL_LOGS)
	@printf '%s\n' $(BASE_FILES) $(METAL_BENCH) > $@

metal-base-bad: $(METAL_LOGS)/base.f
	@test -n "$(METAL_SIMULATE)" || { echo "METAL_SIMULATE is not set"; exit 1; }
	@for run in $(METAL_RUNS); do \
	  $(call METAL_RUN,$<,$$run,$(METAL_LOGS)/base_$$run.log); \
	  if ! grep -q "^BENCH FAIL" $(METAL_LOGS)/base_$$run.log; then echo "base, $$run: not failed"; exit 1; fi; \
	  grep -Eq "$(METAL_FAULT)" $(METAL_LOGS)/base_$$run.log \
	    || { echo "base, $$run: failed without a wrong word, register or frame"; exit 1; }; \
	  echo "base, $$run: fails as it must"; grep -m 3 -E "$(METAL_FAULT)" $(METAL_LOGS)/base_$$run.log; \
	done

# the patched copy itself, which every mutant is compared with
metal-good: $(METAL_RTL)/.patched
	@test -n "$(METAL_SIMULATE)" || { echo "METAL_SIMULATE is not set"; exit 1; }
	@mkdir -p $(METAL_LOGS)
	@printf '%s\n' $(METAL_FILES) $(METAL_BENCH) > $(METAL_LOGS)/metal.f
	@for run in $(METAL_RUNS); do \
	  $(call METAL_RUN,$(METAL_LOGS)/metal.f,$$run,$(METAL_LOGS)/$$run.log); \
	  if tail -n 1 $(METAL_LOGS)/$$run.log | grep -q "^BENCH PASS"; then echo "third revision, $$run: pass"; \
	  else echo "third revision, $$run: FAIL (see $(METAL_LOGS)/$$run.log)"; exit 1; fi; \
	done

metal-mutants: metal-good
	@for mutant in $(METAL_MUTANTS) $(METAL_EQUIVALENT); do \
	  folder=$(METAL_MUTANT_DIR)/$$mutant; \
	  rm -rf $$folder && mkdir -p $$folder/rtl && cp $(METAL_RTL)/*.sv $$folder/rtl/; \
	  patch -s -p1 -d $$folder < tests/metal/$$mutant.patch || { echo "$$mutant: patch does not apply"; exit 1; }; \
	  printf '%s\n' $(patsubst $(METAL_RTL)/%,$$folder/rtl/%,$(METAL_FILES)) $(METAL_BENCH) > $$folder/files.f; \
	  caught=; \
	  for run in $(METAL_RUNS); do \
	    $(call METAL_RUN,$$folder/files.f,$$run,$$folder/$$run.log); \
	    if ! tail -n 1 $$folder/$$run.log | grep -q "^BENCH PASS"; then \
	      grep -Eq "$(METAL_FAULT)" $$folder/$$run.log || { echo "$$mutant, $$run: failed without a fault"; exit 1; }; \
	      caught="$$caught $$run"; fi; \
	  done; \
	  case " $(METAL_EQUIVALENT) " in \
	    *" $$mutant "*) if [ -n "$$caught" ]; then echo "$$mutant: caught by$$caught, not equivalent"; exit 1; fi; \
	       echo "$$mutant: survives, as an equivalent must";; \
	    *) if [ -z "$$caught" ]; then echo "$$mutant: SURVIVES"; exit 1; fi; \
	       echo "$$mutant: caught by$$caught"; grep -m 1 -E "$(METAL_FAULT)" $$folder/*.log;; \
	  esac; \
	done
