# eoc_colgroup: synthesis, floorplan and placement

COLGROUP_BUILD ?= build/colgroup
COLGROUP_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/colgroup/*.sv))
COLGROUP_SDC = constraints/colgroup.sdc
COLGROUP_PARAMETERS ?=

export COLGROUP_BUILD COLGROUP_SDC

COLGROUP_KIT = $(LIB_SLOW) $(TECH_LEF) $(CELL_LEF)
COLGROUP_LAYOUT_INPUTS = flow/colgroup/settings.tcl scripts/flow_checks.tcl $(COLGROUP_SDC) $(COLGROUP_KIT) \
	$(PLATFORM_DIR)/make_tracks.tcl $(PLATFORM_DIR)/setRC.tcl
STAGE_KEY = scripts/stage_key.sh

.PHONY: colgroup colgroup-synth colgroup-floorplan colgroup-place colgroup-ci

colgroup: $(COLGROUP_BUILD)/place.def $(COLGROUP_BUILD)/place.png $(COLGROUP_BUILD)/place_centre.png
colgroup-synth: $(COLGROUP_BUILD)/synth.v
colgroup-floorplan: $(COLGROUP_BUILD)/floorplan.def
colgroup-place: $(COLGROUP_BUILD)/place.def

# Synthesis
$(COLGROUP_BUILD)/synth.key: FORCE
	@$(STAGE_KEY) $@ "$(SYNTH) $(COLGROUP_PARAMETERS) $(SYNTH_DONT_USE_CELLS)" \
		$(COLGROUP_RTL) $(COLGROUP_SDC) tools/synth.tcl $(COLGROUP_KIT)

$(COLGROUP_BUILD)/synth.v: $(COLGROUP_BUILD)/synth.key
	DESIGN_TOP=eoc_colgroup RTL_FILES="$(COLGROUP_RTL)" RTL_PARAMETERS="$(COLGROUP_PARAMETERS)" \
	DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS)" \
	SDC_FILE=$(COLGROUP_SDC) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(COLGROUP_BUILD)/reports \
		$(SYNTH_RUN) > $(COLGROUP_BUILD)/synth.log 2>&1 || (tail -20 $(COLGROUP_BUILD)/synth.log; exit 1)

# Floorplan, scan twins, pins and power grid
$(COLGROUP_BUILD)/floorplan.key: $(COLGROUP_BUILD)/synth.key FORCE
	@$(STAGE_KEY) $@ "$(PNR)" $< $(COLGROUP_LAYOUT_INPUTS) \
		flow/colgroup/floorplan.tcl flow/colgroup/scan_swap.tcl flow/colgroup/pins.tcl flow/colgroup/pdn.tcl

$(COLGROUP_BUILD)/floorplan.def: $(COLGROUP_BUILD)/floorplan.key $(COLGROUP_BUILD)/synth.v
	$(PNR_RUN) flow/colgroup/floorplan.tcl > $(COLGROUP_BUILD)/floorplan.log 2>&1 \
		|| (tail -20 $(COLGROUP_BUILD)/floorplan.log; exit 1)

# Global and detailed placement
$(COLGROUP_BUILD)/place.key: $(COLGROUP_BUILD)/floorplan.key FORCE
	@$(STAGE_KEY) $@ "$(PNR) $(DONT_USE_CELLS)" $< $(COLGROUP_LAYOUT_INPUTS) \
		flow/colgroup/place.tcl flow/colgroup/scan_stitch.tcl

$(COLGROUP_BUILD)/place.def: $(COLGROUP_BUILD)/place.key $(COLGROUP_BUILD)/floorplan.def
	$(PNR_RUN) flow/colgroup/place.tcl > $(COLGROUP_BUILD)/place.log 2>&1 \
		|| (tail -20 $(COLGROUP_BUILD)/place.log; exit 1)

# Pictures: the whole strip, and the four column slots at the centre
COLGROUP_HIGHLIGHT = u_column*u_receiver* u_column*u_fifo* u_mux* u_arbiter* u_packer* u_config*

$(COLGROUP_BUILD)/place.png: $(COLGROUP_BUILD)/place.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_HIGHLIGHT="$(COLGROUP_HIGHLIGHT)" \
		$(PICTURE_RUN) flow/picture.tcl > $(COLGROUP_BUILD)/picture.log 2>&1 && test -s $@ \
		|| (tail -20 $(COLGROUP_BUILD)/picture.log; exit 1)

$(COLGROUP_BUILD)/place_centre.png: $(COLGROUP_BUILD)/place.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_HIGHLIGHT="$(COLGROUP_HIGHLIGHT)" PICTURE_AREA="1530 0 1970 1000" \
		$(PICTURE_RUN) flow/picture.tcl > $(COLGROUP_BUILD)/picture_centre.log 2>&1 && test -s $@ \
		|| (tail -20 $(COLGROUP_BUILD)/picture_centre.log; exit 1)

# Continuous integration: the flow through placement, the floorplan targets and the early sign-off checks
colgroup-ci: $(COLGROUP_BUILD)/place.def
	python3 scripts/check_floorplan.py colgroup $< flow/colgroup/settings.tcl --lef $(CELL_LEF)
	signoff run signoff/eoc_colgroup.toml --early $<
