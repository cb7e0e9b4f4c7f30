# Layout from the synthesized netlist to GDS

FLOW_DIR := build/flow
REPORT_DIR = $(FLOW_DIR)/reports
SRAM_KIT := $(PDK_ROOT)/$(PDK)/libs.ref/sky130_sram_macros
FLOW_SETTINGS := flow/settings.tcl flow/views.tcl
FLOW_SDC := constraints/dpb_func.sdc constraints/dpb_clocks_ports.tcl flow/scan_chains.tcl
# the repairs from the clock tree on read the shift mode too
SHIFT_SDC := constraints/dpb_shift.sdc
STAGE = INPUT=$(FLOW_DIR)/$1 OUTPUT=$(FLOW_DIR)/$2 LAYOUT_THREADS=$(LAYOUT_THREADS) \
	$(LAYOUT) flow/$3 > $(FLOW_DIR)/$2.log 2>&1 || { tail -20 $(FLOW_DIR)/$2.log; exit 1; }

# content hash of a target's inputs: the stamp changes only when they do
# Each shell writes a temporary file of its own, so lanes that check the same stamp side by side never mix.
define hashed
	@mkdir -p $(dir $1)
	@new=$1.new.$$$$; { sha256sum $2; echo "$3"; } > $$new; \
	  if cmp -s $$new $1; then rm $$new; else mv $$new $1; fi
endef

# SRAM views
$(dir $(SRAM_VIEWS))views.hash: FORCE
	$(call hashed,$@,flow/sram_views.py $(SRAM_KIT)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
		$(SRAM_KIT)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib)
$(SRAM_VIEWS).lib $(SRAM_VIEWS).lef &: $(dir $(SRAM_VIEWS))views.hash
	python3 flow/sram_views.py $(SRAM_KIT) $(dir $(SRAM_VIEWS))

# floorplan: outline, macros, pins, taps, power grid
$(FLOW_DIR)/1_floorplan.hash: $(SYNTH_NETLIST) $(SRAM_VIEWS).lib FORCE
	$(call hashed,$@,$(SYNTH_NETLIST) $(SRAM_VIEWS).lib $(SRAM_VIEWS).lef $(FLOW_SETTINGS) $(FLOW_SDC) \
		flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/power_grid.tcl flow/scan_cells.tcl)
$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/1_floorplan.hash
	NETLIST=$(SYNTH_NETLIST) $(call STAGE,,1_floorplan,floorplan.tcl)

# scan flops
$(FLOW_DIR)/2_scan.hash: $(FLOW_DIR)/1_floorplan.odb FORCE
	$(call hashed,$@,$(FLOW_DIR)/1_floorplan.odb $(FLOW_SETTINGS) flow/scan_swap.tcl flow/scan_cells.tcl)
$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/2_scan.hash
	$(call STAGE,1_floorplan,2_scan,scan_swap.tcl)

# global placement
$(FLOW_DIR)/3_global.hash: $(FLOW_DIR)/2_scan.odb FORCE
	$(call hashed,$@,$(FLOW_DIR)/2_scan.odb $(FLOW_SETTINGS) $(FLOW_SDC) flow/global_place.tcl flow/packer_loop.tcl)
$(FLOW_DIR)/3_global.odb: $(FLOW_DIR)/3_global.hash
	$(call STAGE,2_scan,3_global,global_place.tcl)

# spare cells
$(FLOW_DIR)/3_spares.hash: $(FLOW_DIR)/3_global.odb FORCE
	$(call hashed,$@,$(FLOW_DIR)/3_global.odb $(FLOW_SETTINGS) flow/spare_cells.tcl)
$(FLOW_DIR)/3_spares.odb: $(FLOW_DIR)/3_spares.hash
	$(call STAGE,3_global,3_spares,spare_cells.tcl)
	@grep "^spare cells: [0-9]* modules\|^spare cells: register" $(FLOW_DIR)/3_spares.log

# scan chains
$(FLOW_DIR)/4_stitch.hash: $(FLOW_DIR)/3_spares.odb FORCE
	$(call hashed,$@,$(FLOW_DIR)/3_spares.odb $(FLOW_SETTINGS) flow/scan_chains.tcl flow/scan_stitch.tcl)
$(FLOW_DIR)/4_stitch.odb: $(FLOW_DIR)/4_stitch.hash
	$(call STAGE,3_spares,4_stitch,scan_stitch.tcl)

# repair and detailed placement
$(FLOW_DIR)/5_placed.hash: $(FLOW_DIR)/4_stitch.odb FORCE
	$(call hashed,$@,$(FLOW_DIR)/4_stitch.odb $(FLOW_SETTINGS) $(FLOW_SDC) flow/detail_place.tcl flow/packer_loop.tcl)
$(FLOW_DIR)/5_placed.odb: $(FLOW_DIR)/5_placed.hash
	$(call STAGE,4_stitch,5_placed,detail_place.tcl)

# clock trees, then repair on them at both corners
$(FLOW_DIR)/6_cts.hash: $(FLOW_DIR)/5_placed.odb FORCE
	$(call hashed,$@,$(FLOW_DIR)/5_placed.odb $(FLOW_SETTINGS) flow/route_settings.tcl flow/corners.tcl $(FLOW_SDC) $(SHIFT_SDC) \
		flow/clock_tree.tcl)
$(FLOW_DIR)/6_cts.odb: $(FLOW_DIR)/6_cts.hash
	$(call STAGE,5_placed,6_cts,clock_tree.tcl)

# link_clk insertion and skew; the bad case cuts one SRAM clock pin off its tree
CLOCK_REPORT = INPUT=$1 LAYOUT_THREADS=4 $(LAYOUT) scripts/clock_tree_report.tcl > $2 2>&1
clock-report: $(FLOW_DIR)/6_cts.odb
	@$(call CLOCK_REPORT,$(FLOW_DIR)/6_cts.odb,$(REPORT_DIR)/clock_tree.rpt); status=$$?; \
	  grep -A6 "^sinks " $(REPORT_DIR)/clock_tree.rpt; grep "clock tree report:" $(REPORT_DIR)/clock_tree.rpt; exit $$status
clock-report-bad: $(FLOW_DIR)/6_cts.odb
	INPUT=$(FLOW_DIR)/6_cts.odb OUTPUT=$(FLOW_DIR)/cut_clock.odb $(LAYOUT) tests/clock_tree/cut_sram_clock.tcl > $(FLOW_DIR)/cut_clock.log 2>&1
	! $(call CLOCK_REPORT,$(FLOW_DIR)/cut_clock.odb,$(FLOW_DIR)/cut_clock.rpt)
	grep "clock tree report: FAIL 1 sinks with no clock arrival" $(FLOW_DIR)/cut_clock.rpt

# global route and antenna repair; a route short of tracks stops here
ROUTE_SETTINGS := $(FLOW_SETTINGS) flow/route_settings.tcl flow/corners.tcl $(SHIFT_SDC)
$(FLOW_DIR)/7_groute.hash: $(FLOW_DIR)/6_cts.odb FORCE
	$(call hashed,$@,$(FLOW_DIR)/6_cts.odb $(ROUTE_SETTINGS) $(FLOW_SDC) flow/global_route.tcl flow/clock_arms.tcl)
$(FLOW_DIR)/7_groute.odb: $(FLOW_DIR)/7_groute.hash
	$(call STAGE,6_cts,7_groute,global_route.tcl)

# detailed route on met1 to met4
$(FLOW_DIR)/8_route.hash: $(FLOW_DIR)/7_groute.odb FORCE
	$(call hashed,$@,$(FLOW_DIR)/7_groute.odb $(ROUTE_SETTINGS) flow/detail_route.tcl flow/eco_reroute.tcl)
$(FLOW_DIR)/8_route.odb: $(FLOW_DIR)/8_route.hash
	$(call STAGE,7_groute,8_route,detail_route.tcl)

# repair on the extracted wires, and the changed nets routed again
$(FLOW_DIR)/9_repair.hash: $(FLOW_DIR)/8_route.odb FORCE
	$(call hashed,$@,$(FLOW_DIR)/8_route.odb $(ROUTE_SETTINGS) $(FLOW_SDC) flow/routed_repair.tcl flow/eco_reroute.tcl \
		$(ROUTED_REPAIR))
$(FLOW_DIR)/9_repair.odb: $(FLOW_DIR)/9_repair.hash
	ROUTED_REPAIR=$(ROUTED_REPAIR) $(call STAGE,8_route,9_repair,routed_repair.tcl)

# the last slew misses mended on the routed database, and the changed nets routed again
$(FLOW_DIR)/9_eco.hash: $(FLOW_DIR)/9_repair.odb FORCE
	$(call hashed,$@,$(FLOW_DIR)/9_repair.odb $(ROUTE_SETTINGS) $(FLOW_SDC) flow/routed_eco.tcl flow/eco_reroute.tcl flow/extract.tcl flow/clock_arms.tcl)
$(FLOW_DIR)/9_eco.odb: $(FLOW_DIR)/9_eco.hash
	OPENROAD=$(OPENROAD) $(call STAGE,9_repair,9_eco,routed_eco.tcl)

# fill, final database, DEF and netlist
$(FLOW_DIR)/final.hash: $(FLOW_DIR)/9_eco.odb FORCE
	$(call hashed,$@,$(FLOW_DIR)/9_eco.odb $(ROUTE_SETTINGS) flow/finish.tcl)
$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v &: $(FLOW_DIR)/final.hash
	$(call STAGE,9_eco,final,finish.tcl)

# Parasitics at the slow and fast corners, timing on them in both modes, and the GDS (the DEF merged with the
# cells' and the SRAM's own layouts). Both revisions take these steps, each in its own flow folder ($1).
CELL_GDS := $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(SRAM_KIT)/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
define routed_outputs
$1/final_extract.hash: $1/final.odb FORCE
	$$(call hashed,$$@,$1/final.odb flow/route_settings.tcl flow/extract.tcl)
$1/final.slow.spef $1/final.fast.spef &: $1/final_extract.hash
	OPENROAD=$$(OPENROAD) INPUT=$1/final OUTPUT=$1/final_extract LAYOUT_THREADS=$$(LAYOUT_THREADS) $$(LAYOUT) flow/extract.tcl \
		> $1/final_extract.log 2>&1 || { tail -20 $1/final_extract.log; exit 1; }

$1/reports/routed_timing_%.hash: $1/final.slow.spef FORCE
	$$(call hashed,$$@,$1/final.slow.spef $1/final.fast.spef $$(ROUTE_SETTINGS) $$(FLOW_SDC) \
		constraints/dpb_shift.sdc flow/routed_timing.tcl)
$1/reports/routed_timing_%.rpt: $1/reports/routed_timing_%.hash
	@mkdir -p $1/reports
	MODE=$$* INPUT=$1/final OUTPUT=$$@ LAYOUT_THREADS=$$(LAYOUT_THREADS) $$(LAYOUT) flow/routed_timing.tcl \
		> $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	@cat $$@.figures

$1/final_gds.hash: $1/final.def FORCE
	$$(call hashed,$$@,$1/final.def flow/gds.py)
$1/final.gds: $1/final_gds.hash
	python3 flow/gds.py $1/final.def $$@ --tech $$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
		--lef $$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
		--lef $$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef --lef $$(SRAM_VIEWS).lef \
		--gds $$(CELL_GDS) --gds $$(SRAM_GDS) > $1/gds.log 2>&1 || { tail -5 $1/gds.log; exit 1; }
	@tail -1 $1/gds.log

.PRECIOUS: $1/reports/routed_timing_%.hash
endef
$(eval $(call routed_outputs,$(FLOW_DIR)))

# link_clk insertion and skew on the routed tree
clock-report-routed: $(FLOW_DIR)/final.slow.spef
	@mkdir -p $(REPORT_DIR)
	@SPEF=$(FLOW_DIR)/final.slow.spef $(call CLOCK_REPORT,$(FLOW_DIR)/final.odb,$(REPORT_DIR)/clock_tree_routed.rpt); status=$$?; \
	  grep -A6 "^sinks " $(REPORT_DIR)/clock_tree_routed.rpt; grep "clock tree report:" $(REPORT_DIR)/clock_tree_routed.rpt; exit $$status

# the last step: routing, router DRC, macros, supplies, constraints and slack
route: $(FLOW_DIR)/final.gds $(REPORT_DIR)/routed_timing_func.rpt $(REPORT_DIR)/routed_timing_shift.rpt clock-report-routed
	INPUT=$(FLOW_DIR)/final DRC_REPORT=$(FLOW_DIR)/9_eco.drc LAYOUT_THREADS=4 $(LAYOUT) flow/route_checks.tcl \
		> $(REPORT_DIR)/route_checks.log 2>&1; status=$$?; grep "route check" $(REPORT_DIR)/route_checks.log; exit $$status

# placed timing
$(REPORT_DIR)/placed_timing.hash: $(FLOW_DIR)/5_placed.odb FORCE
	$(call hashed,$@,$(FLOW_DIR)/5_placed.odb $(FLOW_SETTINGS) $(FLOW_SDC) flow/placed_timing.tcl)
$(REPORT_DIR)/placed_timing.rpt: $(REPORT_DIR)/placed_timing.hash
	$(call STAGE,5_placed,reports/placed_timing.rpt,placed_timing.tcl)
	@cat $@.figures

# trial global route for congestion
$(REPORT_DIR)/route_probe.log: $(FLOW_DIR)/5_placed.odb flow/route_probe.tcl
	$(call STAGE,5_placed,reports/route_probe,route_probe.tcl)
	@grep -A8 "GRT-0096" $(FLOW_DIR)/reports/route_probe.log | tail -7

# picture, cut to a 256-colour palette (pngquant, a Debian package)
$(REPORT_DIR)/placed.png: $(FLOW_DIR)/5_placed.odb flow/picture.tcl
	INPUT=$(FLOW_DIR)/5_placed.def OUTPUT=$(REPORT_DIR)/placed_full.png $(PICTURE) flow/picture.tcl \
		> $(REPORT_DIR)/picture.log 2>&1
	pngquant --force --quality 40-70 --speed 1 --output $@ $(REPORT_DIR)/placed_full.png

# the routed cells by unit, with the link_clk trunk and arms over them
$(REPORT_DIR)/routed_cells.png: $(FLOW_DIR)/final.def flow/picture_cells.py
	INPUT=$(FLOW_DIR)/final.def OUTPUT=$(REPORT_DIR)/routed_cells_full.png python3 flow/picture_cells.py \
		> $(REPORT_DIR)/picture_cells.log 2>&1
	pngquant --force --quality 40-70 --speed 1 --output $@ $(REPORT_DIR)/routed_cells_full.png

# floorplan and scan check
check-floorplan: $(FLOW_DIR)/5_placed.odb
	python3 scripts/check_floorplan.py $(FLOW_DIR)/5_placed.def

# The check must reject a bad layout: a copy of the placed DEF with dp_symbols[0] moved to the east edge.
MOVE_PIN := import re, sys; text = open(sys.argv[1]).read(); \
	east = re.search(r"DIEAREA \( \S+ \S+ \) \( (\d+)", text).group(1); \
	text = re.sub(r"(- dp_symbols\[0\] \+ NET.*?\+ PLACED \( )-?\d+", lambda m: m.group(1) + east, text, 1, re.S); \
	open(sys.argv[2], "w").write(text)
check-floorplan-bad: $(FLOW_DIR)/5_placed.odb
	python3 -c '$(MOVE_PIN)' $(FLOW_DIR)/5_placed.def $(FLOW_DIR)/moved_pin.def
	! python3 scripts/check_floorplan.py $(FLOW_DIR)/moved_pin.def > $(FLOW_DIR)/moved_pin.log
	grep "FAIL pins: dp_symbols\[0\] on the east edge" $(FLOW_DIR)/moved_pin.log

# ... and a copy with spare module 0's first NAND2 taken out and its second NAND2's input moved off the tie.
DROP_SPARE := import re, sys; text = open(sys.argv[1]).read(); \
	text = re.sub(r"\n    - spare_0_nand2_2_0 [^;]*;", "", text, 1); \
	text = re.sub(r"\( spare_0_nand2_2_1 A \) ", "", text, 1); \
	open(sys.argv[2], "w").write(text)
check-floorplan-bad: check-floorplan-bad-spares
check-floorplan-bad-spares: $(FLOW_DIR)/5_placed.odb
	python3 -c '$(DROP_SPARE)' $(FLOW_DIR)/5_placed.def $(FLOW_DIR)/dropped_spare.def
	! python3 scripts/check_floorplan.py $(FLOW_DIR)/dropped_spare.def > $(FLOW_DIR)/dropped_spare.log
	grep "FAIL spares: module 0 is not whole" $(FLOW_DIR)/dropped_spare.log
	grep "FAIL spares: spare_0_nand2_2_1/A on None, not spare_0_low" $(FLOW_DIR)/dropped_spare.log

.PHONY: floorplan place placed-timing route-probe picture routed-picture check-floorplan check-floorplan-bad check-floorplan-bad-spares clock-tree clock-report \
	clock-report-bad clock-report-routed global-route route FORCE
floorplan: $(FLOW_DIR)/1_floorplan.odb
place: $(FLOW_DIR)/5_placed.odb
clock-tree: $(FLOW_DIR)/6_cts.odb
global-route: $(FLOW_DIR)/7_groute.odb
placed-timing: $(REPORT_DIR)/placed_timing.rpt
route-probe: $(REPORT_DIR)/route_probe.log
picture: $(REPORT_DIR)/placed.png
routed-picture: $(REPORT_DIR)/routed_cells.png
FORCE:
