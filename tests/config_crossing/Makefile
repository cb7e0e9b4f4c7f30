# Configuration crossing runs, included by the top Makefile

CONFIG_CROSSING_DIR := build/config_crossing
CONFIG_CROSSING_BENCH := tests/config_crossing/config_crossing_tb.sv
CONFIG_CROSSING_LINES := ^(pix_clk|copies|CONFIG CROSSING)
CONFIG_CROSSING_FAULTS := ^(mixed copy|copy out of order|wrong copy|trial .* copies)

# the RTL before the configuration copy mend, whose config_load has no data ports
CONFIG_CROSSING_RELEASE := 4471120

$(CONFIG_CROSSING_DIR)/current.f: tests/config_crossing/Makefile
	@mkdir -p $(CONFIG_CROSSING_DIR)
	@printf '%s\n' rtl/sync_bit.sv rtl/config_load.sv $(CONFIG_CROSSING_BENCH) > $@

# The old RTL comes from the repository's history, so a shallow clone cannot run this check.
$(CONFIG_CROSSING_DIR)/release.f: tests/config_crossing/Makefile
	@rm -rf $(CONFIG_CROSSING_DIR)/release && mkdir -p $(CONFIG_CROSSING_DIR)/release
	@git archive $(CONFIG_CROSSING_RELEASE) rtl/sync_bit.sv rtl/config_load.sv | tar -x -C $(CONFIG_CROSSING_DIR)/release
	@printf '%s\n' $(CONFIG_CROSSING_DIR)/release/rtl/sync_bit.sv $(CONFIG_CROSSING_DIR)/release/rtl/config_load.sv \
	  $(CONFIG_CROSSING_BENCH) > $@

config-crossing: $(CONFIG_CROSSING_DIR)/current.f
	@$(call CONFIG_CROSSING_RUN,$<,$(CONFIG_CROSSING_DIR)/current.log); status=$$?; \
	  grep -m 5 -E "$(CONFIG_CROSSING_FAULTS)" $(CONFIG_CROSSING_DIR)/current.log; \
	  grep -E "$(CONFIG_CROSSING_LINES)" $(CONFIG_CROSSING_DIR)/current.log; \
	  [ $$status -eq 0 ] && grep -q "^CONFIG CROSSING PASS" $(CONFIG_CROSSING_DIR)/current.log

# It must fail on mixed copies after the whole sweep, not on a run that stopped short.
config-crossing-bad: $(CONFIG_CROSSING_DIR)/release.f
	@! $(call CONFIG_CROSSING_RUN,$<,$(CONFIG_CROSSING_DIR)/release.log,$(CONFIG_CROSSING_HELD))
	@grep -m 3 "^mixed copy" $(CONFIG_CROSSING_DIR)/release.log
	@grep -E "$(CONFIG_CROSSING_LINES)" $(CONFIG_CROSSING_DIR)/release.log
	@grep -Eq "^copies ([0-9]+) of \1 planned, mixed [1-9]" $(CONFIG_CROSSING_DIR)/release.log

.PHONY: config-crossing config-crossing-bad
