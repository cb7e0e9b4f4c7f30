# The second revision's runs outside sign-off, from the repository root:
#   eco-engines   review case S2 at six and seven engines on the patched RTL, with the queue's peak
#   eco-extra     SPLIT_ANY at two and three pixels and at a split lane of two
#   eco-base-bad  the new runs on the first revision's RTL, each of which must fail
# SIMULATE is the simulator's compile-and-run command and NO_ASSERT its option that drops assertions,
# both passed on from tools/sim.mk

BUILD_ECO := build/eco
ECO_RTL := $(BUILD_ECO)/rtl
ECO_PATCH := eco/split_any.patch
ECO_LOGS := $(BUILD_ECO)/runs
DESIGN_LIST := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_LIST := $(patsubst rtl/%,$(ECO_RTL)/%,$(DESIGN_LIST))
MODELS := tests/models/sky130_fd_sc_hd__sdlclkp_1.v tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

EXTRA := eco_width2 eco_width3 eco_width1364
BASE_BAD := eco_split eco_burst eco_ahb eco_aligned $(EXTRA)
PICTURE_BAD := eco_split eco_burst eco_width2 eco_width3 eco_width1364

.PHONY: eco-engines eco-extra eco-base-bad
eco-engines: eco-engines-6 eco-engines-7

$(ECO_RTL)/.patched: $(wildcard rtl/*) $(ECO_PATCH)
	rm -rf $(ECO_RTL) && mkdir -p $(ECO_RTL)
	cp rtl/* $(ECO_RTL)/
	patch -s -p1 -d $(BUILD_ECO) < $(ECO_PATCH)
	touch $@

$(ECO_LOGS)/eco.f: $(ECO_RTL)/.patched design.json tests/eco/Makefile
	mkdir -p $(ECO_LOGS)
	printf '%s\n' $(ECO_LIST) $(MODELS) tb/dpb_tb.sv tests/eco/eco_tb.sv > $@

$(ECO_LOGS)/base.f: design.json tests/eco/Makefile
	mkdir -p $(ECO_LOGS)
	printf '%s\n' $(DESIGN_LIST) $(MODELS) tb/dpb_tb.sv tests/eco/eco_tb.sv > $@

eco-engines-6 eco-engines-7: eco-engines-%: $(ECO_LOGS)/eco.f
	@test -n "$(SIMULATE)" || { echo "SIMULATE is not set"; exit 1; }
	@$(SIMULATE) -f $< --top eco_tb -GENGINES=$* +test=eco_burst +period_ns=9.259 > $(ECO_LOGS)/$*_eco_burst.log 2>&1; \
	  if grep -q "^BENCH PASS" $(ECO_LOGS)/$*_eco_burst.log; then \
	    echo "$* engines, eco_burst: pass, $$(grep -h '^QUEUE PEAK' $(ECO_LOGS)/$*_eco_burst.log)"; \
	  else echo "$* engines, eco_burst: FAIL (see $(ECO_LOGS)/$*_eco_burst.log)"; exit 1; fi

eco-extra: $(ECO_LOGS)/eco.f
	@test -n "$(SIMULATE)" || { echo "SIMULATE is not set"; exit 1; }
	@for run in $(EXTRA); do \
	  $(SIMULATE) -f $< --top eco_tb +test=$$run +period_ns=9.259 > $(ECO_LOGS)/$$run.log 2>&1; \
	  if grep -q "^BENCH PASS" $(ECO_LOGS)/$$run.log; then echo "$$run: pass"; \
	  else echo "$$run: FAIL (see $(ECO_LOGS)/$$run.log)"; exit 1; fi; \
	done

# The first revision's packer trips the queue's bank assertion at these widths, so the assertions are
# dropped and the lane words alone must show the fault: a wrong word, or a frame never found.
eco-base-bad: $(ECO_LOGS)/base.f
	@test -n "$(SIMULATE)" || { echo "SIMULATE is not set"; exit 1; }
	@for run in $(BASE_BAD); do \
	  $(SIMULATE) $(NO_ASSERT) -f $< --top eco_tb +test=$$run +period_ns=9.259 > $(ECO_LOGS)/base_$$run.log 2>&1; \
	  if ! grep -q "^BENCH FAIL" $(ECO_LOGS)/base_$$run.log; then echo "base, $$run: not failed"; exit 1; fi; \
	  case " $(PICTURE_BAD) " in *" $$run "*) \
	    grep -Eq "ERROR frame [0-9]+ line [0-9]+ cycle [0-9]+ lane|^watchdog: .* not found" $(ECO_LOGS)/base_$$run.log \
	      || { echo "base, $$run: failed without a wrong or missing output frame"; exit 1; } ;; esac; \
	  echo "base, $$run: fails as it must"; grep -m 2 -E "ERROR|^watchdog" $(ECO_LOGS)/base_$$run.log; \
	done
