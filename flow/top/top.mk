# eoc_top: partition views, synthesis, floorplan, power grid and placement

TOP_BUILD ?= build/top
TOP_VIEWS = $(TOP_BUILD)/views
TOP_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC = constraints/top.sdc
TOP_MODES = func bist shift

# The partition is a black box in synthesis and a hardened block in layout
COLGROUP_DECLARATION = $(sort $(wildcard rtl/colgroup/*.sv))
COLGROUP_DB = $(COLGROUP_BUILD)/place.odb
COLGROUP_LEF = $(TOP_VIEWS)/eoc_colgroup.lef
COLGROUP_LIB_SLOW = $(TOP_VIEWS)/eoc_colgroup_slow.lib
COLGROUP_LIBS = $(COLGROUP_LIB_SLOW) $(TOP_VIEWS)/eoc_colgroup_fast.lib $(TOP_VIEWS)/eoc_colgroup_typical.lib

# The SRAM's view is typical only. Its copy drops the 0.04 ns slew limit of the address and mask pins, which the
# SDC replaces.
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LEF = $(SRAM_DIR)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SRAM_KIT_LIB = $(SRAM_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_LIB = $(TOP_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib

export TOP_BUILD TOP_SDC COLGROUP_DB COLGROUP_LEF COLGROUP_LIB_SLOW SRAM_LEF SRAM_LIB

TOP_KIT = $(LIB_SLOW) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(SRAM_LIB)
TOP_LAYOUT_INPUTS = flow/top/settings.tcl flow/top/load.tcl scripts/flow_checks.tcl $(TOP_SDC) $(TOP_KIT) \
	$(PLATFORM_DIR)/make_tracks.tcl $(PLATFORM_DIR)/setRC.tcl

.PHONY: top top-views top-synth top-floorplan top-pdn top-place top-report

all: top
top: $(TOP_BUILD)/place.def $(TOP_BUILD)/place.png $(TOP_BUILD)/place_centre.png top-report
top-views: $(COLGROUP_LEF)
top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.def
top-pdn: $(TOP_BUILD)/pdn.def
top-place: $(TOP_BUILD)/place.def
top-report: $(foreach mode,$(TOP_MODES),$(TOP_BUILD)/reports/timing_$(mode).txt)

# SRAM view
$(SRAM_LIB): $(SRAM_KIT_LIB)
	mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

# Partition views
$(TOP_BUILD)/views.key: $(COLGROUP_BUILD)/place.key FORCE
	@$(STAGE_KEY) $@ "$(PNR)" $< flow/top/colgroup_views.tcl $(COLGROUP_SDC) $(LIB_SLOW) $(LIB_FAST) $(LIB_TYPICAL)

$(COLGROUP_LEF) $(COLGROUP_LIBS) &: $(TOP_BUILD)/views.key $(COLGROUP_BUILD)/place.def
	mkdir -p $(TOP_VIEWS)
	grep -v set_driving_cell $(COLGROUP_SDC) > $(TOP_VIEWS)/colgroup_views.sdc
	for corner in abstract slow fast typical; do \
		VIEW_CORNER=$$corner $(PNR_RUN) -log $(TOP_VIEWS)/$$corner.log flow/top/colgroup_views.tcl > /dev/null \
			|| { tail -20 $(TOP_VIEWS)/$$corner.log; exit 1; }; \
	done

# Synthesis
$(TOP_BUILD)/synth.key: $(SRAM_LIB) FORCE
	@$(STAGE_KEY) $@ "$(SYNTH) $(SYNTH_DONT_USE_CELLS)" \
		$(COLGROUP_DECLARATION) $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(TOP_KIT)

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.key
	DESIGN_TOP=eoc_top RTL_FILES="$(COLGROUP_DECLARATION) $(TOP_RTL)" SYNTH_BLACKBOXES=eoc_colgroup \
	ADDITIONAL_LIBS=$(SRAM_LIB) DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS)" \
	SDC_FILE=$(TOP_SDC) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(TOP_BUILD)/reports \
		$(SYNTH_RUN) > $(TOP_BUILD)/synth.log 2>&1 || (tail -20 $(TOP_BUILD)/synth.log; exit 1)

# Floorplan, scan twins, taps and pins
$(TOP_BUILD)/floorplan.key: $(TOP_BUILD)/synth.key $(TOP_BUILD)/views.key FORCE
	@$(STAGE_KEY) $@ "$(PNR)" $(TOP_BUILD)/synth.key $(TOP_BUILD)/views.key $(TOP_LAYOUT_INPUTS) \
		flow/top/floorplan.tcl flow/top/scan_swap.tcl flow/top/pins.tcl

$(TOP_BUILD)/floorplan.def: $(TOP_BUILD)/floorplan.key $(TOP_BUILD)/synth.v $(COLGROUP_LEF)
	$(PNR_RUN) -log $(TOP_BUILD)/floorplan.log flow/top/floorplan.tcl > /dev/null \
		|| (tail -20 $(TOP_BUILD)/floorplan.log; exit 1)

# Power grid and feed points
$(TOP_BUILD)/pdn.key: $(TOP_BUILD)/floorplan.key FORCE
	@$(STAGE_KEY) $@ "$(PNR)" $< $(TOP_LAYOUT_INPUTS) flow/top/pdn.tcl

$(TOP_BUILD)/pdn.def: $(TOP_BUILD)/pdn.key $(TOP_BUILD)/floorplan.def
	$(PNR_RUN) -log $(TOP_BUILD)/pdn.log flow/top/pdn.tcl > /dev/null \
		|| (tail -20 $(TOP_BUILD)/pdn.log; exit 1)

# Global and detailed placement
$(TOP_BUILD)/place.key: $(TOP_BUILD)/pdn.key FORCE
	@$(STAGE_KEY) $@ "$(PNR) $(DONT_USE_CELLS)" $< $(TOP_LAYOUT_INPUTS) flow/top/place.tcl

$(TOP_BUILD)/place.def: $(TOP_BUILD)/place.key $(TOP_BUILD)/pdn.def
	$(PNR_RUN) -log $(TOP_BUILD)/place.log flow/top/place.tcl > /dev/null \
		|| (tail -20 $(TOP_BUILD)/place.log; exit 1)

# Placed timing, one session a mode
$(TOP_BUILD)/report.key: $(TOP_BUILD)/place.key FORCE
	@$(STAGE_KEY) $@ "$(PNR)" $< $(TOP_LAYOUT_INPUTS) flow/top/report.tcl

$(TOP_BUILD)/reports/timing_%.txt: $(TOP_BUILD)/report.key $(TOP_BUILD)/place.def
	SIGNOFF_MODE=$* $(PNR_RUN) -log $(TOP_BUILD)/report_$*.log flow/top/report.tcl > /dev/null \
		|| (tail -20 $(TOP_BUILD)/report_$*.log; exit 1)

# Pictures: the whole die, and the SRAM row with the central block
$(TOP_BUILD)/place.png: $(TOP_BUILD)/place.def flow/top/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ $(PICTURE_RUN) flow/top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 && test -s $@ \
		|| (tail -20 $(TOP_BUILD)/picture.log; exit 1)

$(TOP_BUILD)/place_centre.png: $(TOP_BUILD)/place.def flow/top/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_AREA="5400 0 8680 620" \
		$(PICTURE_RUN) flow/top/picture.tcl > $(TOP_BUILD)/picture_centre.log 2>&1 && test -s $@ \
		|| (tail -20 $(TOP_BUILD)/picture_centre.log; exit 1)
