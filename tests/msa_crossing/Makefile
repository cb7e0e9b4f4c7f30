# MSA crossing runs, included by the top Makefile

MSA_CROSSING_DIR := build/msa_crossing
MSA_CROSSING_BENCH := $(SIM_MODELS) tests/msa_crossing/msa_crossing_tb.sv
MSA_CROSSING_LINES := ^(pix_clk|captures|MSA CROSSING)
MSA_CROSSING_FAULTS := ^(mixed capture|wrong word|trial .* captures)

# release 1.3 before the MSA crossing mend
MSA_CROSSING_RELEASE := 875b247

$(MSA_CROSSING_DIR)/current.f: design.json tests/msa_crossing/Makefile
	@mkdir -p $(MSA_CROSSING_DIR)
	@printf '%s\n' $(SIM_RTL) $(MSA_CROSSING_BENCH) > $@

# The old RTL comes from the repository's history, so a shallow clone cannot run this check.
$(MSA_CROSSING_DIR)/release.f: tests/msa_crossing/Makefile
	@rm -rf $(MSA_CROSSING_DIR)/release && mkdir -p $(MSA_CROSSING_DIR)/release
	@git archive $(MSA_CROSSING_RELEASE) rtl design.json | tar -x -C $(MSA_CROSSING_DIR)/release
	@python3 -c 'import json; print("\n".join("$(MSA_CROSSING_DIR)/release/" + f for f in json.load(open("$(MSA_CROSSING_DIR)/release/design.json"))["files"]))' > $@
	@printf '%s\n' $(MSA_CROSSING_BENCH) >> $@

msa-crossing: $(MSA_CROSSING_DIR)/current.f
	@$(call MSA_CROSSING_RUN,$<,$(MSA_CROSSING_DIR)/current.log); status=$$?; \
	  grep -m 5 -E "$(MSA_CROSSING_FAULTS)" $(MSA_CROSSING_DIR)/current.log; \
	  grep -E "$(MSA_CROSSING_LINES)" $(MSA_CROSSING_DIR)/current.log; \
	  [ $$status -eq 0 ] && grep -q "^MSA CROSSING PASS" $(MSA_CROSSING_DIR)/current.log

# It must fail on mixed captures after the whole sweep, not on a run that stopped short.
msa-crossing-bad: $(MSA_CROSSING_DIR)/release.f
	@! $(call MSA_CROSSING_RUN,$<,$(MSA_CROSSING_DIR)/release.log)
	@grep -m 3 "^mixed capture" $(MSA_CROSSING_DIR)/release.log
	@grep -E "$(MSA_CROSSING_LINES)" $(MSA_CROSSING_DIR)/release.log
	@grep -Eq "^captures ([0-9]+) of \1 planned, mixed [1-9]" $(MSA_CROSSING_DIR)/release.log

.PHONY: msa-crossing msa-crossing-bad
