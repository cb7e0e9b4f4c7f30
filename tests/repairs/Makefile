# The runs of the port defects mended in release 1.3, outside sign-off, included by the top Makefile:
#   repairs           every run on the base, the second and the third revision's RTL
#   repairs-base      the same on the base alone (what CI runs)
#   repairs-1.2-bad   the first fourteen runs on release 1.2's base RTL, where each must fail on a
#                     wrong word, register, frequency word, irq or frame
#   repairs-1.3-bad   the two frame start runs on release 1.3's base RTL before their mends, where each
#                     must fail on a wrong word or a missing frame
#   repairs-1.3-split-perf-bad
#                     the split start and PERF runs on release 1.3's base RTL before their mends, where
#                     each must fail on a wrong word, a missing frame or a wrong PERF value
#   repairs-1.3-normal-bad
#                     the normal-mode and LVDS start runs on release 1.3's base RTL before their mend,
#                     where each must fail on a wrong word
# REPAIR_SIMULATE is the simulator's compile-and-run command, with the thread limits of the second
# revision's runs (tools/sim.mk). A case's plusargs.txt holds the plusargs it needs, such as its pixel
# clock period.

REPAIR_SIMULATE ?= $(ECO_SIMULATE)
RELEASE_12_RUNS := hreset_copies hreset_copies_slow perf_resets msa_pair short_link_reset hstart_midline mode_change \
	split_half_behind split_early_read copies_slow deskew_mixed_marker deskew_hunt blanking_kcodes link_copies
RELEASE_13_RUNS := short_frame_rows frame_start_pair
SPLIT_PERF_RUNS := split_release_distance split_release_start_rows perf_reset_in_flight
NORMAL_START_RUNS := normal_release_distance normal_release_width lvds_release_distance
REPAIR_RUNS := $(RELEASE_12_RUNS) $(RELEASE_13_RUNS) $(SPLIT_PERF_RUNS) $(NORMAL_START_RUNS)
REPAIR_DIR := build/repairs
REPAIR_BENCH := tests/models/sky130_fd_sc_hd__sdlclkp_1.v tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/dpb_tb.sv
REPAIR_LIST = $(shell python3 -c 'import json; print(" ".join(json.load(open("$1"))["files"]))')

# release 1.2, the last release before these mends, release 1.3's RTL before the frame start mends,
# before the split start and PERF mends, and before the early start in every mode
RELEASE_12 := 5b0140d
RELEASE_13 := debd7a9
RELEASE_13_SPLIT_PERF := 875b247
RELEASE_13_NORMAL := 4471120

REPAIR_RUN = $(REPAIR_SIMULATE) -f $1 --top dpb_tb +test=$2 +period_ns=9.259 $$(cat tests/cases/$2/plusargs.txt) > $3 2>&1
REPAIR_FAULT := ERROR frame [0-9]+ (line|found)|ERROR op [0-9]+ read|ERROR pll_freq_word|ERROR irq|ERROR PERF_PIXELS|ERROR in pixel reset|ERROR blanking expected|output frames checked|ERROR output frame [0-9]+ not (found|finished)|^watchdog: .* not found

$(REPAIR_DIR)/base.f: design.json tests/repairs/Makefile
	@mkdir -p $(REPAIR_DIR)/base
	@printf '%s\n' $(call REPAIR_LIST,design.json) $(REPAIR_BENCH) > $@

$(REPAIR_DIR)/eco.f: $(ECO_RTL)/.patched eco/design.json tests/repairs/Makefile
	@mkdir -p $(REPAIR_DIR)/eco
	@printf '%s\n' $(call REPAIR_LIST,eco/design.json) $(REPAIR_BENCH) > $@

$(REPAIR_DIR)/metal.f: $(METAL_RTL)/.patched eco/metal.json tests/repairs/Makefile
	@mkdir -p $(REPAIR_DIR)/metal
	@printf '%s\n' $(call REPAIR_LIST,eco/metal.json) $(REPAIR_BENCH) > $@

# The old RTL comes from the repository's history, so a shallow clone cannot run these checks.
define RELEASE_RTL_RULE
$(REPAIR_DIR)/release-$1.f: tests/repairs/Makefile
	@rm -rf $(REPAIR_DIR)/release-$1 && mkdir -p $(REPAIR_DIR)/release-$1
	@git archive $2 rtl design.json | tar -x -C $(REPAIR_DIR)/release-$1
	@python3 -c 'import json; print("\n".join("$(REPAIR_DIR)/release-$1/" + f for f in json.load(open("$(REPAIR_DIR)/release-$1/design.json"))["files"]))' > $$@
	@printf '%s\n' $(REPAIR_BENCH) >> $$@
endef
$(eval $(call RELEASE_RTL_RULE,1.2,$(RELEASE_12)))
$(eval $(call RELEASE_RTL_RULE,1.3,$(RELEASE_13)))
$(eval $(call RELEASE_RTL_RULE,1.3-split-perf,$(RELEASE_13_SPLIT_PERF)))
$(eval $(call RELEASE_RTL_RULE,1.3-normal,$(RELEASE_13_NORMAL)))

REPAIR_PASS_TARGETS := $(foreach revision,base eco metal,$(addprefix repair-$(revision)-,$(REPAIR_RUNS)))
REPAIR_BAD_TARGETS := $(addprefix repair-1.2-,$(RELEASE_12_RUNS)) $(addprefix repair-1.3-,$(RELEASE_13_RUNS)) \
	$(addprefix repair-1.3-split-perf-,$(SPLIT_PERF_RUNS)) $(addprefix repair-1.3-normal-,$(NORMAL_START_RUNS))

.PHONY: repairs repairs-base repairs-1.2-bad repairs-1.3-bad repairs-1.3-split-perf-bad repairs-1.3-normal-bad \
	$(REPAIR_PASS_TARGETS) $(REPAIR_BAD_TARGETS)

repairs: $(REPAIR_PASS_TARGETS)
repairs-base: $(addprefix repair-base-,$(REPAIR_RUNS))
repairs-1.2-bad: $(addprefix repair-1.2-,$(RELEASE_12_RUNS))
repairs-1.3-bad: $(addprefix repair-1.3-,$(RELEASE_13_RUNS))
repairs-1.3-split-perf-bad: $(addprefix repair-1.3-split-perf-,$(SPLIT_PERF_RUNS))
repairs-1.3-normal-bad: $(addprefix repair-1.3-normal-,$(NORMAL_START_RUNS))

define REPAIR_PASS_RULE
$(addprefix repair-$1-,$(REPAIR_RUNS)): repair-$1-%: $(REPAIR_DIR)/$1.f
	@test -n "$$(REPAIR_SIMULATE)" || { echo "REPAIR_SIMULATE is not set"; exit 1; }
	@test -f tests/cases/$$*/plusargs.txt || { echo "$1, $$*: no case"; exit 1; }
	@$$(call REPAIR_RUN,$$<,$$*,$(REPAIR_DIR)/$1/$$*.log); \
	  if tail -n 1 $(REPAIR_DIR)/$1/$$*.log | grep -q "^BENCH PASS"; then echo "$1, $$*: pass"; \
	  else echo "$1, $$*: FAIL (see $(REPAIR_DIR)/$1/$$*.log)"; grep -m 3 "ERROR" $(REPAIR_DIR)/$1/$$*.log; exit 1; fi
endef
$(foreach revision,base eco metal,$(eval $(call REPAIR_PASS_RULE,$(revision))))

define REPAIR_BAD_RULE
$(addprefix repair-$1-,$2): repair-$1-%: $(REPAIR_DIR)/release-$1.f
	@test -n "$$(REPAIR_SIMULATE)" || { echo "REPAIR_SIMULATE is not set"; exit 1; }
	@test -f tests/cases/$$*/plusargs.txt || { echo "release $1, $$*: no case"; exit 1; }
	@mkdir -p $(REPAIR_DIR)/release-$1/runs
	@$$(call REPAIR_RUN,$$<,$$*,$(REPAIR_DIR)/release-$1/runs/$$*.log); \
	  if ! grep -q "^BENCH FAIL" $(REPAIR_DIR)/release-$1/runs/$$*.log; then echo "release $1, $$*: not failed"; exit 1; fi; \
	  grep -Eq "$$(REPAIR_FAULT)" $(REPAIR_DIR)/release-$1/runs/$$*.log \
	    || { echo "release $1, $$*: failed without a wrong word, register or frame"; exit 1; }; \
	  echo "release $1, $$*: fails as it must"; grep -m 2 -E "$$(REPAIR_FAULT)" $(REPAIR_DIR)/release-$1/runs/$$*.log
endef
$(eval $(call REPAIR_BAD_RULE,1.2,$(RELEASE_12_RUNS)))
$(eval $(call REPAIR_BAD_RULE,1.3,$(RELEASE_13_RUNS)))
$(eval $(call REPAIR_BAD_RULE,1.3-split-perf,$(SPLIT_PERF_RUNS)))
$(eval $(call REPAIR_BAD_RULE,1.3-normal,$(NORMAL_START_RUNS)))
