# Hand-off views of the three revisions, and the pin order that they share

HANDOFF_DIR := build/handoff
ECO_FLOW_DIR := $(ECO_FLOW)
HANDOFF_THREADS := 4
HANDOFF_INPUTS := flow/handoff.tcl flow/settings.tcl flow/route_settings.tcl $(FLOW_SDC) constraints/dpb_shift.sdc \
	$(SRAM_VIEWS).lib
HANDOFF_COPIES := odb def v gds slow.spef fast.spef
HANDOFF_VIEWS := $(addprefix dpb_top.,$(HANDOFF_COPIES) lef slow.lib fast.lib) dpb_func.sdc dpb_shift.sdc

# one session of flow/handoff.tcl: revision, its routed folder, output file, log name
HANDOFF_SESSION = REVISION=$1 INPUT=$2/final OUTPUT=$3 LAYOUT_THREADS=$(HANDOFF_THREADS) $(LAYOUT) flow/handoff.tcl \
	> $(HANDOFF_DIR)/$1/$4.log 2>&1 || { tail -20 $(HANDOFF_DIR)/$1/$4.log; exit 1; }

# views of one revision: its name and the folder of its routed final.* files
define handoff_views
$(addprefix $(HANDOFF_DIR)/$1/dpb_top.,$(HANDOFF_COPIES)): $(HANDOFF_DIR)/$1/dpb_top.%: $2/final.%
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$1/dpb_top.lef: $2/final.odb $(HANDOFF_INPUTS)
	@mkdir -p $$(@D)
	VIEW=lef $$(call HANDOFF_SESSION,$1,$2,$$@,lef)

$(HANDOFF_DIR)/$1/dpb_top.slow.lib $(HANDOFF_DIR)/$1/dpb_top.fast.lib: $(HANDOFF_DIR)/$1/dpb_top.%.lib: \
		$2/final.odb $2/final.%.spef $(HANDOFF_INPUTS)
	@mkdir -p $$(@D)
	VIEW=lib CORNER=$$* $$(call HANDOFF_SESSION,$1,$2,$$@,lib_$$*)

$(HANDOFF_DIR)/$1/dpb_func.sdc $(HANDOFF_DIR)/$1/dpb_shift.sdc: $(HANDOFF_DIR)/$1/dpb_%.sdc: \
		$2/final.odb $2/final.slow.spef $(HANDOFF_INPUTS)
	@mkdir -p $$(@D)
	VIEW=sdc MODE=$$* $$(call HANDOFF_SESSION,$1,$2,$$@,sdc_$$*)

$(HANDOFF_DIR)/$1/SHA256SUMS: $(addprefix $(HANDOFF_DIR)/$1/,$(HANDOFF_VIEWS))
	cd $$(@D) && sha256sum $(HANDOFF_VIEWS) > SHA256SUMS
endef

$(eval $(call handoff_views,base,$(FLOW_DIR)))
$(eval $(call handoff_views,eco,$(ECO_FLOW_DIR)))
$(eval $(call handoff_views,metal,$(METAL_FLOW)))

# The integration notes must show the pin order of the base that is handed off.
handoff: pin-order-current $(HANDOFF_DIR)/base/SHA256SUMS
	@ls -l $(HANDOFF_DIR)/base

# The second revision must keep every pin of the base where it was.
handoff-eco: pin-order-eco $(HANDOFF_DIR)/eco/SHA256SUMS
	@ls -l $(HANDOFF_DIR)/eco

# The third revision must keep every pin of the base where it was.
handoff-metal: pin-order-metal $(HANDOFF_DIR)/metal/SHA256SUMS
	@ls -l $(HANDOFF_DIR)/metal

# pin order of the routed base, for the integration notes
pin-order: $(FLOW_DIR)/final.def scripts/pin_order.py
	python3 scripts/pin_order.py $(FLOW_DIR)/final.def --out doc/pin_order.rst

PIN_ORDER_CURRENT = { python3 scripts/pin_order.py $1 --out $(HANDOFF_DIR)/pin_order.rst && \
	{ cmp -s doc/pin_order.rst $(HANDOFF_DIR)/pin_order.rst || \
	{ echo "pin order: FAIL doc/pin_order.rst is not the table of $1"; false; }; }; }
pin-order-current: $(FLOW_DIR)/final.def scripts/pin_order.py
	@mkdir -p $(HANDOFF_DIR)
	$(call PIN_ORDER_CURRENT,$(FLOW_DIR)/final.def)

pin-order-eco: $(FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.def scripts/pin_order.py
	python3 scripts/pin_order.py $(FLOW_DIR)/final.def --same-as $(ECO_FLOW_DIR)/final.def

pin-order-metal: $(FLOW_DIR)/final.def $(METAL_FLOW)/final.def scripts/pin_order.py
	python3 scripts/pin_order.py $(FLOW_DIR)/final.def --same-as $(METAL_FLOW)/final.def

# The script must reject a DEF that it can't read whole: a copy of the routed DEF with dp_symbols[0] unplaced,
# the shape of dp_symbols[1] cut short and dp_symbols[2] moved to the middle of the die.
BREAK_PINS := import re, sys; text = open(sys.argv[1]).read(); \
	width, height = map(int, re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).groups()); \
	text = re.sub(r"(- dp_symbols\[0\] \+ NET.*?)\+ PLACED \( \S+ \S+ \) N ", r"\1", text, 1, re.S); \
	text = re.sub(r"(- dp_symbols\[1\] \+ NET.*?\+ LAYER \S+ \( \S+ \S+ \) \( \S+) \S+ \)", r"\1", text, 1, re.S); \
	text = re.sub(r"(- dp_symbols\[2\] \+ NET.*?\+ PLACED \( )\S+ \S+", \
		lambda match: match.group(1) + f"{width // 2} {height // 2}", text, 1, re.S); \
	open(sys.argv[2], "w").write(text)
# The comparison of two revisions, and of the notes with the layout, must reject a copy with dp_symbols[3] and
# dp_symbols[4] swapped.
SWAP_PINS := import re, sys; text = open(sys.argv[1]).read(); \
	first, second = sorted((re.search(r"- dp_symbols\[" + bit + r"\] \+ NET.*?\+ PLACED \( (\S+ \S+) \)", text, re.S) \
		for bit in ("3", "4")), key=lambda match: match.start()); \
	text = text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)] + first.group(1) + text[second.end(1):]; \
	open(sys.argv[2], "w").write(text)
pin-order-bad: $(FLOW_DIR)/final.def scripts/pin_order.py
	@mkdir -p $(HANDOFF_DIR)
	python3 -c '$(BREAK_PINS)' $(FLOW_DIR)/final.def $(HANDOFF_DIR)/bad_pins.def
	! python3 scripts/pin_order.py $(HANDOFF_DIR)/bad_pins.def > $(HANDOFF_DIR)/bad_pins.log
	grep "dp_symbols\[0\] has no placement" $(HANDOFF_DIR)/bad_pins.log
	grep "line [0-9]*: cannot read '+ LAYER met3 ( [-0-9]* [-0-9]* ) ( [-0-9]*'$$" $(HANDOFF_DIR)/bad_pins.log
	grep "dp_symbols\[2\] at ([0-9.]*, [0-9.]*) is off every edge" $(HANDOFF_DIR)/bad_pins.log
	python3 -c '$(SWAP_PINS)' $(FLOW_DIR)/final.def $(HANDOFF_DIR)/swapped_pins.def
	! python3 scripts/pin_order.py $(FLOW_DIR)/final.def --same-as $(HANDOFF_DIR)/swapped_pins.def \
		> $(HANDOFF_DIR)/swapped_pins.log
	grep "pins differ: 2 shapes only in $(FLOW_DIR)/final.def, 2 only in" $(HANDOFF_DIR)/swapped_pins.log
	! $(call PIN_ORDER_CURRENT,$(HANDOFF_DIR)/swapped_pins.def) > $(HANDOFF_DIR)/stale_pins.log
	grep "pin order: FAIL doc/pin_order.rst is not the table of $(HANDOFF_DIR)/swapped_pins.def" $(HANDOFF_DIR)/stale_pins.log
	rm $(HANDOFF_DIR)/bad_pins.def $(HANDOFF_DIR)/swapped_pins.def

.PHONY: handoff handoff-eco handoff-metal pin-order pin-order-current pin-order-eco pin-order-metal pin-order-bad
