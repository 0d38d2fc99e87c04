# eoc_top: synthesis, floorplan, power grid, placement, clock tree, routing, ECO and GDS

TOP_BUILD ?= build/top
TOP_VIEWS = $(TOP_BUILD)/views
TOP_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC = constraints/top.sdc
TOP_MODES = func bist shift
TOP_CORNERS = slow fast

# The partition is a black box in synthesis and its routed views in layout. Its abstract is written again for
# the top's router from the routed partition, with the real shapes along its edges.
COLGROUP_DECLARATION = $(sort $(wildcard rtl/colgroup/*.sv))
COLGROUP_LEF = $(TOP_VIEWS)/eoc_colgroup.lef
COLGROUP_GDS = $(COLGROUP_VIEWS)/eoc_colgroup.gds
COLGROUP_LIB_SLOW = $(COLGROUP_VIEWS)/eoc_colgroup_ss_100C_1v60.lib
COLGROUP_LIB_FAST = $(COLGROUP_VIEWS)/eoc_colgroup_ff_n40C_1v95.lib
COLGROUP_LIBS = $(COLGROUP_LIB_SLOW) $(COLGROUP_LIB_FAST) $(COLGROUP_VIEWS)/eoc_colgroup_tt_025C_1v80.lib

# The SRAM's view is typical only. Its copy drops the 0.04 ns slew limit of the address and mask pins, which the
# SDC replaces. The copy of its LEF gives each input pin a gate area, since the kit's has none and the antenna
# repair would otherwise leave the nets into it unprotected.
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_KIT_LEF = $(SRAM_DIR)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SRAM_KIT_LIB = $(SRAM_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_GDS = $(SRAM_DIR)/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
SRAM_LEF = $(TOP_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SRAM_LIB = $(TOP_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
SRAM_GATE_AREA = 0.06

export TOP_BUILD TOP_SDC COLGROUP_LEF COLGROUP_LIB_SLOW COLGROUP_LIB_FAST SRAM_LEF SRAM_LIB SRAM_GDS COLGROUP_GDS

TOP_KIT = $(LIB_SLOW) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(SRAM_LIB)
TOP_LAYOUT_INPUTS = flow/top/settings.tcl flow/top/load.tcl scripts/flow_checks.tcl $(TOP_SDC) $(TOP_KIT) \
	$(PLATFORM_DIR)/make_tracks.tcl $(PLATFORM_DIR)/setRC.tcl
TOP_TIMED_INPUTS = $(TOP_LAYOUT_INPUTS) $(LIB_FAST) flow/top/reports.tcl
TOP_RC_RULES = $(foreach corner,min max,\
	$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(corner).calibre)

.PHONY: top top-views top-synth top-floorplan top-pdn top-place top-report top-cts top-global-route top-route \
	top-eco top-final top-gds

all: top
top: $(TOP_BUILD)/final.gds $(TOP_BUILD)/place.png $(TOP_BUILD)/place_centre.png $(TOP_BUILD)/final.png $(TOP_BUILD)/final_centre.png $(TOP_BUILD)/final_clock.png $(TOP_BUILD)/final_clock_centre.png \
	top-report
top-views: $(SRAM_LEF) $(SRAM_LIB) $(COLGROUP_LEF) $(COLGROUP_LIBS)
top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.def
top-pdn: $(TOP_BUILD)/pdn.def
top-place: $(TOP_BUILD)/place.def
top-report: $(foreach mode,$(TOP_MODES),$(TOP_BUILD)/reports/timing_$(mode).txt)
top-cts: $(TOP_BUILD)/cts.def
top-global-route: $(TOP_BUILD)/global_route.def
top-route: $(TOP_BUILD)/route.def
top-eco: $(TOP_BUILD)/eco.def
top-final: $(TOP_BUILD)/final.def
top-gds: $(TOP_BUILD)/final.gds

# SRAM views
$(SRAM_LIB): $(SRAM_KIT_LIB)
	mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

$(SRAM_LEF): $(SRAM_KIT_LEF)
	mkdir -p $(@D)
	awk -v area=$(SRAM_GATE_AREA) ' \
		/^ *PIN / { input = 0; gate = 0 } \
		/DIRECTION INPUT/ { input = 1 } \
		/ANTENNAGATEAREA/ { gate = 1 } \
		/^ *PORT/ && input && !gate { print "      ANTENNAGATEAREA " area " ;"; input = 0 } \
		{ print }' $< > $@

# Partition abstract
$(COLGROUP_LEF): $(COLGROUP_BUILD)/final.def flow/top/colgroup_abstract.tcl flow/top/abstract_pin_windows.py
	mkdir -p $(@D)
	$(PNR_RUN) -log $(@D)/colgroup_abstract.log flow/top/colgroup_abstract.tcl > /dev/null \
		|| (tail -20 $(@D)/colgroup_abstract.log; exit 1)
	python3 flow/top/abstract_pin_windows.py $(TECH_LEF) $(COLGROUP_BUILD)/final.def $(basename $@)_edges.lef $@

# Synthesis
$(TOP_BUILD)/synth.key: $(SRAM_LIB) $(SRAM_LEF) FORCE
	@$(STAGE_KEY) $@ "$(SYNTH) $(SYNTH_DONT_USE_CELLS)" \
		$(COLGROUP_DECLARATION) $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(TOP_KIT)

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.key
	DESIGN_TOP=eoc_top RTL_FILES="$(COLGROUP_DECLARATION) $(TOP_RTL)" SYNTH_BLACKBOXES=eoc_colgroup \
	ADDITIONAL_LIBS=$(SRAM_LIB) DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS)" \
	SDC_FILE=$(TOP_SDC) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(TOP_BUILD)/reports \
		$(SYNTH_RUN) > $(TOP_BUILD)/synth.log 2>&1 || (tail -20 $(TOP_BUILD)/synth.log; exit 1)

# Floorplan, scan twins, taps and pins
# The key holds the partition's views themselves, so a new routed partition rebuilds the top from here.
$(TOP_BUILD)/floorplan.key: $(TOP_BUILD)/synth.key $(COLGROUP_LEF) $(COLGROUP_LIBS) FORCE
	@$(STAGE_KEY) $@ "$(PNR)" $(TOP_BUILD)/synth.key $(COLGROUP_LEF) $(COLGROUP_LIBS) $(TOP_LAYOUT_INPUTS) \
		flow/top/floorplan.tcl flow/top/scan_swap.tcl flow/top/pins.tcl

$(TOP_BUILD)/floorplan.def: $(TOP_BUILD)/floorplan.key $(TOP_BUILD)/synth.v
	$(PNR_RUN) -log $(TOP_BUILD)/floorplan.log flow/top/floorplan.tcl > /dev/null \
		|| (tail -20 $(TOP_BUILD)/floorplan.log; exit 1)

# Power grid and feed points
$(TOP_BUILD)/pdn.key: $(TOP_BUILD)/floorplan.key FORCE
	@$(STAGE_KEY) $@ "$(PNR)" $< $(TOP_LAYOUT_INPUTS) flow/top/pdn.tcl

$(TOP_BUILD)/pdn.def: $(TOP_BUILD)/pdn.key $(TOP_BUILD)/floorplan.def
	$(PNR_RUN) -log $(TOP_BUILD)/pdn.log flow/top/pdn.tcl > /dev/null \
		|| (tail -20 $(TOP_BUILD)/pdn.log; exit 1)

# Global placement, scan stitching, repair and detailed placement
$(TOP_BUILD)/place.key: $(TOP_BUILD)/pdn.key FORCE
	@$(STAGE_KEY) $@ "$(PNR) $(DONT_USE_CELLS)" $< $(TOP_LAYOUT_INPUTS) flow/top/place.tcl \
		flow/top/scan_stitch.tcl

$(TOP_BUILD)/place.def $(TOP_BUILD)/scan_chains.txt &: $(TOP_BUILD)/place.key $(TOP_BUILD)/pdn.def \
		$(COLGROUP_BUILD)/scan_chains.txt
	$(PNR_RUN) -log $(TOP_BUILD)/place.log flow/top/place.tcl > /dev/null \
		|| (tail -20 $(TOP_BUILD)/place.log; exit 1)

# The partition's chains in shift order, traced on its routed layout
$(COLGROUP_BUILD)/scan_chains.txt: $(COLGROUP_BUILD)/final.def flow/top/colgroup_chains.tcl
	$(PNR_RUN) -log $(COLGROUP_BUILD)/scan_chains.log flow/top/colgroup_chains.tcl > /dev/null \
		|| (tail -20 $(COLGROUP_BUILD)/scan_chains.log; exit 1)

# Placed timing, one session a mode
$(TOP_BUILD)/report.key: $(TOP_BUILD)/place.key FORCE
	@$(STAGE_KEY) $@ "$(PNR)" $< $(TOP_LAYOUT_INPUTS) flow/top/report.tcl

$(TOP_BUILD)/reports/timing_%.txt: $(TOP_BUILD)/report.key $(TOP_BUILD)/place.def
	SIGNOFF_MODE=$* $(PNR_RUN) -log $(TOP_BUILD)/report_$*.log flow/top/report.tcl > /dev/null \
		|| (tail -20 $(TOP_BUILD)/report_$*.log; exit 1)

# Clock tree and repair at both corners
$(TOP_BUILD)/cts.key: $(TOP_BUILD)/place.key FORCE
	@$(STAGE_KEY) $@ "$(PNR) $(DONT_USE_CELLS)" $< $(TOP_TIMED_INPUTS) flow/top/cts.tcl flow/top/sram_clocks.tcl \
		flow/clock_spine.tcl

$(TOP_BUILD)/cts.def: $(TOP_BUILD)/cts.key $(TOP_BUILD)/place.def
	$(PNR_RUN) -log $(TOP_BUILD)/cts.log flow/top/cts.tcl > /dev/null \
		|| (tail -20 $(TOP_BUILD)/cts.log; exit 1)

# Global route, repair on its wires and antenna diodes
$(TOP_BUILD)/global_route.key: $(TOP_BUILD)/cts.key FORCE
	@$(STAGE_KEY) $@ "$(PNR) $(DONT_USE_CELLS)" $< $(TOP_TIMED_INPUTS) flow/top/global_route.tcl \
		flow/top/sram_clocks.tcl flow/clock_spine.tcl

$(TOP_BUILD)/global_route.def: $(TOP_BUILD)/global_route.key $(TOP_BUILD)/cts.def
	$(PNR_RUN) -log $(TOP_BUILD)/global_route.log flow/top/global_route.tcl > /dev/null \
		|| (tail -20 $(TOP_BUILD)/global_route.log; exit 1)

# Decap, fill and detailed route
$(TOP_BUILD)/route.key: $(TOP_BUILD)/global_route.key FORCE
	@$(STAGE_KEY) $@ "$(PNR)" $< $(TOP_LAYOUT_INPUTS) flow/top/route.tcl

$(TOP_BUILD)/route.def: $(TOP_BUILD)/route.key $(TOP_BUILD)/global_route.def
	$(PNR_RUN) -log $(TOP_BUILD)/route.log flow/top/route.tcl > /dev/null \
		|| (tail -20 $(TOP_BUILD)/route.log; exit 1)

# Electrical repair on the extracted routes, and the changed nets routed again
$(TOP_BUILD)/eco.key: $(TOP_BUILD)/route.key FORCE
	@$(STAGE_KEY) $@ "$(PNR) $(DONT_USE_CELLS)" $< $(TOP_TIMED_INPUTS) $(TOP_RC_RULES) flow/top/eco.tcl

$(TOP_BUILD)/eco.def: $(TOP_BUILD)/eco.key $(TOP_BUILD)/route.def
	$(PNR_RUN) -log $(TOP_BUILD)/eco.log flow/top/eco.tcl > /dev/null \
		|| (tail -20 $(TOP_BUILD)/eco.log; exit 1)

# Final database, netlist and extracted parasitics, then timing per mode and corner on them
$(TOP_BUILD)/finish.key: $(TOP_BUILD)/eco.key FORCE
	@$(STAGE_KEY) $@ "$(PNR) $(TOP_MODES)" $< $(TOP_TIMED_INPUTS) $(TOP_RC_RULES) flow/top/finish.tcl \
		flow/top/sram_clocks.tcl flow/clock_spine.tcl

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v &: $(TOP_BUILD)/finish.key $(TOP_BUILD)/eco.def
	$(PNR_RUN) -log $(TOP_BUILD)/finish.log flow/top/finish.tcl > /dev/null \
		|| (tail -20 $(TOP_BUILD)/finish.log; exit 1)
	for mode in $(TOP_MODES); do \
		SIGNOFF_MODE=$$mode TIMING_STAGE=final $(PNR_RUN) -log $(TOP_BUILD)/final_$$mode.log flow/top/timing.tcl \
			> /dev/null || { tail -20 $(TOP_BUILD)/final_$$mode.log; exit 1; }; \
	done

# GDS from the kit's cells, the SRAM's layout and the partition's
$(TOP_BUILD)/gds.key: $(TOP_BUILD)/finish.key FORCE
	@$(STAGE_KEY) $@ "$(KLAYOUT)" $< $(CELL_GDS) $(SRAM_GDS) $(COLGROUP_GDS) $(PLATFORM_DIR)/sky130hd.lyt \
		flow/top/gds.py

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.key $(TOP_BUILD)/final.def
	$(KLAYOUT) -zz -r flow/top/gds.py -rd def_file=$(TOP_BUILD)/final.def -rd gds_file=$@ \
		> $(TOP_BUILD)/gds.log 2>&1 || (tail -20 $(TOP_BUILD)/gds.log; exit 1)

# Pictures: the whole die, and the SRAM row with the central block
$(TOP_BUILD)/place.png: $(TOP_BUILD)/place.def flow/top/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ $(PICTURE_RUN) flow/top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 && test -s $@ \
		|| (tail -20 $(TOP_BUILD)/picture.log; exit 1)

$(TOP_BUILD)/place_centre.png: $(TOP_BUILD)/place.def flow/top/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_AREA="5400 0 8680 620" \
		$(PICTURE_RUN) flow/top/picture.tcl > $(TOP_BUILD)/picture_centre.log 2>&1 && test -s $@ \
		|| (tail -20 $(TOP_BUILD)/picture_centre.log; exit 1)

$(TOP_BUILD)/final_centre.png: $(TOP_BUILD)/final.def flow/top/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_AREA="5300 0 8780 651" \
		$(PICTURE_RUN) flow/top/picture.tcl > $(TOP_BUILD)/picture_final_centre.log 2>&1 && test -s $@ \
		|| (tail -20 $(TOP_BUILD)/picture_final_centre.log; exit 1)

$(TOP_BUILD)/final_clock.png: $(TOP_BUILD)/final.def flow/top/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_CLOCK=1 $(PICTURE_RUN) flow/top/picture.tcl \
		> $(TOP_BUILD)/picture_final_clock.log 2>&1 && test -s $@ || (tail -20 $(TOP_BUILD)/picture_final_clock.log; exit 1)

$(TOP_BUILD)/final_clock_centre.png: $(TOP_BUILD)/final.def flow/top/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_CLOCK=1 PICTURE_AREA="5300 0 8780 651" $(PICTURE_RUN) flow/top/picture.tcl \
		> $(TOP_BUILD)/picture_final_clock_centre.log 2>&1 && test -s $@ \
		|| (tail -20 $(TOP_BUILD)/picture_final_clock_centre.log; exit 1)

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.def flow/top/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ $(PICTURE_RUN) flow/top/picture.tcl > $(TOP_BUILD)/picture_final.log 2>&1 \
		&& test -s $@ || (tail -20 $(TOP_BUILD)/picture_final.log; exit 1)
