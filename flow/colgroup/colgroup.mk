# eoc_colgroup: synthesis, layout and the views for the top

COLGROUP_BUILD ?= build/colgroup
COLGROUP_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/colgroup/*.sv))
COLGROUP_SDC = constraints/colgroup.sdc
COLGROUP_PARAMETERS ?=
# Clock stage: release 2.0's spine, or release 2.1's (flow/release21.mk)
COLGROUP_CTS_SCRIPT ?= flow/colgroup/cts.tcl
COLGROUP_CTS_INPUTS ?= flow/clock_spine.tcl flow/colgroup/cts.tcl flow/colgroup/reports.tcl

export COLGROUP_BUILD COLGROUP_SDC

COLGROUP_KIT = $(LIB_SLOW) $(TECH_LEF) $(CELL_LEF)
COLGROUP_LAYOUT_INPUTS = flow/colgroup/settings.tcl scripts/flow_checks.tcl $(COLGROUP_SDC) $(COLGROUP_KIT) \
	$(PLATFORM_DIR)/make_tracks.tcl $(PLATFORM_DIR)/setRC.tcl
STAGE_KEY = scripts/stage_key.sh

COLGROUP_VIEWS = $(COLGROUP_BUILD)/views
COLGROUP_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
COLGROUP_VIEW_FILES = $(COLGROUP_VIEWS)/eoc_colgroup.lef $(COLGROUP_VIEWS)/eoc_colgroup.gds \
	$(foreach corner,$(COLGROUP_CORNERS),$(COLGROUP_VIEWS)/eoc_colgroup_$(corner).lib)
COLGROUP_RC_RULES = $(foreach corner,min nom max,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(corner).calibre)
CELL_GDS = $(KIT_DIR)/gds/sky130_fd_sc_hd.gds
KLAYOUT ?= klayout

.PHONY: colgroup colgroup-synth colgroup-floorplan colgroup-place colgroup-cts colgroup-global-route colgroup-route \
	colgroup-final colgroup-views colgroup-ci

colgroup: $(COLGROUP_BUILD)/place.def $(COLGROUP_BUILD)/place.png $(COLGROUP_BUILD)/place_centre.png \
	$(COLGROUP_BUILD)/final.png $(COLGROUP_VIEW_FILES)
colgroup-synth: $(COLGROUP_BUILD)/synth.v
colgroup-floorplan: $(COLGROUP_BUILD)/floorplan.def
colgroup-place: $(COLGROUP_BUILD)/place.def
colgroup-cts: $(COLGROUP_BUILD)/cts.def
colgroup-global-route: $(COLGROUP_BUILD)/global_route.def
colgroup-route: $(COLGROUP_BUILD)/route.def
colgroup-final: $(COLGROUP_BUILD)/final.def
colgroup-views: $(COLGROUP_VIEW_FILES)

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

# Clock tree and repair at both corners
$(COLGROUP_BUILD)/cts.key: $(COLGROUP_BUILD)/place.key FORCE
	@$(STAGE_KEY) $@ "$(PNR) $(DONT_USE_CELLS)" $< $(COLGROUP_LAYOUT_INPUTS) $(LIB_FAST) \
		$(COLGROUP_CTS_INPUTS)

$(COLGROUP_BUILD)/cts.def: $(COLGROUP_BUILD)/cts.key $(COLGROUP_BUILD)/place.def
	$(PNR_RUN) $(COLGROUP_CTS_SCRIPT) > $(COLGROUP_BUILD)/cts.log 2>&1 \
		|| (tail -20 $(COLGROUP_BUILD)/cts.log; exit 1)

# Global route, repair on its wires and antenna diodes
$(COLGROUP_BUILD)/global_route.key: $(COLGROUP_BUILD)/cts.key FORCE
	@$(STAGE_KEY) $@ "$(PNR) $(DONT_USE_CELLS)" $< $(COLGROUP_LAYOUT_INPUTS) $(LIB_FAST) \
		flow/colgroup/global_route.tcl flow/colgroup/reports.tcl

$(COLGROUP_BUILD)/global_route.def: $(COLGROUP_BUILD)/global_route.key $(COLGROUP_BUILD)/cts.def
	$(PNR_RUN) flow/colgroup/global_route.tcl > $(COLGROUP_BUILD)/global_route.log 2>&1 \
		|| (tail -20 $(COLGROUP_BUILD)/global_route.log; exit 1)

# Decap, fill and detailed route
$(COLGROUP_BUILD)/route.key: $(COLGROUP_BUILD)/global_route.key FORCE
	@$(STAGE_KEY) $@ "$(PNR)" $< $(COLGROUP_LAYOUT_INPUTS) flow/colgroup/route.tcl

$(COLGROUP_BUILD)/route.def: $(COLGROUP_BUILD)/route.key $(COLGROUP_BUILD)/global_route.def
	$(PNR_RUN) flow/colgroup/route.tcl > $(COLGROUP_BUILD)/route.log 2>&1 \
		|| (tail -20 $(COLGROUP_BUILD)/route.log; exit 1)

# Final database, netlist and extracted timing
$(COLGROUP_BUILD)/finish.key: $(COLGROUP_BUILD)/route.key FORCE
	@$(STAGE_KEY) $@ "$(PNR)" $< $(COLGROUP_LAYOUT_INPUTS) $(LIB_FAST) $(COLGROUP_RC_RULES) \
		flow/colgroup/finish.tcl flow/colgroup/reports.tcl

$(COLGROUP_BUILD)/final.def: $(COLGROUP_BUILD)/finish.key $(COLGROUP_BUILD)/route.def
	$(PNR_RUN) flow/colgroup/finish.tcl > $(COLGROUP_BUILD)/finish.log 2>&1 \
		|| (tail -20 $(COLGROUP_BUILD)/finish.log; exit 1)

$(COLGROUP_BUILD)/final.v: $(COLGROUP_BUILD)/final.def

# Views for the top
# The GDS is merged from the kit's cell layouts. Each timing view is written in a session of its own, from the
# SDC without its driving cells.
$(COLGROUP_BUILD)/views.key: $(COLGROUP_BUILD)/finish.key FORCE
	@$(STAGE_KEY) $@ "$(PNR) $(KLAYOUT) $(COLGROUP_CORNERS)" $< $(COLGROUP_LAYOUT_INPUTS) $(LIB_FAST) $(LIB_TYPICAL) \
		$(COLGROUP_RC_RULES) $(CELL_GDS) $(PLATFORM_DIR)/sky130hd.lyt flow/colgroup/views.tcl flow/colgroup/gds.py

$(COLGROUP_VIEWS)/eoc_colgroup.gds: $(COLGROUP_BUILD)/views.key $(COLGROUP_BUILD)/final.def
	mkdir -p $(COLGROUP_VIEWS)
	$(KLAYOUT) -zz -r flow/colgroup/gds.py -rd def_file=$(COLGROUP_BUILD)/final.def -rd gds_file=$@ \
		> $(COLGROUP_VIEWS)/gds.log 2>&1 || (tail -20 $(COLGROUP_VIEWS)/gds.log; exit 1)

$(COLGROUP_VIEWS)/eoc_colgroup.lef: $(COLGROUP_BUILD)/views.key $(COLGROUP_BUILD)/final.def
	mkdir -p $(COLGROUP_VIEWS)
	VIEW=abstract $(PNR_RUN) flow/colgroup/views.tcl > $(COLGROUP_VIEWS)/abstract.log 2>&1 \
		|| (tail -20 $(COLGROUP_VIEWS)/abstract.log; exit 1)

$(COLGROUP_VIEWS)/eoc_colgroup_views.sdc: $(COLGROUP_BUILD)/views.key $(COLGROUP_SDC)
	mkdir -p $(COLGROUP_VIEWS)
	grep -v set_driving_cell $(COLGROUP_SDC) > $@

$(COLGROUP_VIEWS)/eoc_colgroup_%.lib: $(COLGROUP_BUILD)/views.key $(COLGROUP_BUILD)/final.def \
		$(COLGROUP_VIEWS)/eoc_colgroup_views.sdc
	VIEW=$* $(PNR_RUN) flow/colgroup/views.tcl > $(COLGROUP_VIEWS)/$*.log 2>&1 \
		|| (tail -20 $(COLGROUP_VIEWS)/$*.log; exit 1)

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

$(COLGROUP_BUILD)/final.png: $(COLGROUP_BUILD)/final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_HIGHLIGHT="$(COLGROUP_HIGHLIGHT)" \
		$(PICTURE_RUN) flow/picture.tcl > $(COLGROUP_BUILD)/picture_final.log 2>&1 && test -s $@ \
		|| (tail -20 $(COLGROUP_BUILD)/picture_final.log; exit 1)

# Continuous integration: the flow through placement, the floorplan targets and the early sign-off checks
colgroup-ci: $(COLGROUP_BUILD)/place.def
	python3 scripts/check_floorplan.py colgroup $< flow/colgroup/settings.tcl --lef $(CELL_LEF)
	signoff run signoff/eoc_colgroup.toml --early $<
