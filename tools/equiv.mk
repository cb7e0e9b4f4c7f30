# Equivalence of the synthesized, placed and routed netlists with the RTL

EQUIV := eqcheck
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 3600
EQUIV_DIR := build/equiv
EQUIV_LIBS := $(PDK_ROOT)/$(PDK)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_VIEWS).lib
EQUIV_HINTS := $(SYNTH_DIR)/stages

EQUIV_ROUTED_DB ?= build/flow/final.odb

# The layout stitches the scan chains onto scan_out, which the RTL ties to 0. Those jobs hold scan_en at 0 and
# compare without the port.
EQUIV_SCAN_placed := --remove-port scan_out
EQUIV_SCAN_routed := --remove-port scan_out
EQUIV_HOLD_placed := constants: {scan_en: 0}
EQUIV_HOLD_routed := constants: {scan_en: 0}

# netlists
$(EQUIV_DIR)/synth/in/net.v: $(SYNTH_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

EQUIV_NETLIST = @mkdir -p $(EQUIV_DIR)/$2/in; \
	INPUT=$1 OUTPUT=$(EQUIV_DIR)/$2/$2.v COPY=$(EQUIV_DIR)/$2/in/net.v $(LAYOUT) scripts/equiv_netlist.tcl \
	> $(EQUIV_DIR)/$2/netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/$2/netlist.log; exit 1; }

$(EQUIV_DIR)/placed/in/net.v: build/flow/5_placed.odb scripts/equiv_netlist.tcl
	$(call EQUIV_NETLIST,$<,placed)

$(EQUIV_DIR)/routed/in/net.v: $(EQUIV_ROUTED_DB) scripts/equiv_netlist.tcl
	$(call EQUIV_NETLIST,$<,routed)

# One gate of the synthesized netlist turned from AND to OR, which the check must find.
$(EQUIV_DIR)/bad/in/net.v: $(SYNTH_NETLIST)
	@mkdir -p $(@D)
	sed '0,/sky130_fd_sc_hd__and2_1 /s//sky130_fd_sc_hd__or2_1 /' $< > $@
	@! cmp -s $< $@

# references
EQUIV_REF = @mkdir -p $(@D); \
	$(SYNTHESIS) ref --top dpb_top $(addprefix --lib ,$(EQUIV_LIBS)) $(EQUIV_SCAN_$2) --findings $(@D)/ref.findings \
	-o $@ $1 > $(@D)/../ref.log 2>&1 || { tail -20 $(@D)/../ref.log; exit 1; }

$(EQUIV_DIR)/%/in/ref.v: design.json $(DESIGN_FILES) $(SRAM_VIEWS).lib
	$(call EQUIV_REF,$(DESIGN_FILES),$*)

# The clock tree copies the clock gates, and against the RTL its netlist was still undecided after an hour.
# The routed netlist is proved against the synthesized one instead, register by register, and equiv-synth
# carries that netlist to the RTL.
$(EQUIV_DIR)/routed/in/ref.v: $(SYNTH_NETLIST) $(SRAM_VIEWS).lib
	$(call EQUIV_REF,$(SYNTH_NETLIST),routed)

# Job files. The checker drops hints whose path holds a symbolic link or "..", so every path is resolved here.
EQUIV_JOB = @mkdir -p $(@D); \
	libs=$$(for lib in $(EQUIV_LIBS); do printf "'%s', " "$$(realpath $$lib)"; done); \
	sed -e "s|@LIBS@|$${libs%, }|" -e "s|@HINTS@|$$(realpath -m $(EQUIV_HINTS))|" \
		-e "s|@CONSTANTS@|$(EQUIV_HOLD_$1)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" $< > $@

$(EQUIV_DIR)/%/job.yaml: tools/equiv.yaml FORCE
	$(call EQUIV_JOB,$*)

$(EQUIV_DIR)/routed/job.yaml: tools/equiv_paired.yaml FORCE
	$(call EQUIV_JOB,routed)

# The checker refuses inputs in its working folder and paths through a symbolic link, so it runs in the job's
# own folder and reads the netlist and reference from in/. Only exit 0 is a pass: 2 means no answer.
EQUIV_RUN = cd $(EQUIV_DIR)/$1 || exit 1; rm -rf out; mkdir out; start=$$(date +%s); \
	$(EQUIV) --config job.yaml > out/stdout.txt 2>&1; status=$$?; \
	grep -h "Verdict\|Found difference for" out/stdout.txt; echo "equivalence $1: exit $$status after $$(( $$(date +%s) - start )) s"

equiv-synth equiv-placed equiv-routed: equiv-%: $(EQUIV_DIR)/%/in/net.v $(EQUIV_DIR)/%/in/ref.v $(EQUIV_DIR)/%/job.yaml $(SYNTH_NETLIST)
	@$(call EQUIV_RUN,$*); [ $$status -eq 0 ]

equiv-routed: equiv-synth

equiv-bad: $(EQUIV_DIR)/bad/in/net.v $(EQUIV_DIR)/bad/in/ref.v $(EQUIV_DIR)/bad/job.yaml $(SYNTH_NETLIST)
	@$(call EQUIV_RUN,bad); [ $$status -eq 1 ]

equiv: equiv-synth equiv-placed

.PRECIOUS: $(EQUIV_DIR)/%/in/ref.v $(EQUIV_DIR)/%/job.yaml
.PHONY: equiv equiv-synth equiv-placed equiv-routed equiv-bad FORCE
FORCE:
