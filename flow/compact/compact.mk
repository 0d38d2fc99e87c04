# eoc_top on the compact outline (release 2.0): the patched RTL of release 1.1 laid out again from synthesis
#
# Floorplan and settings are the compact top's own (flow/compact); every other stage runs the release 1.0 top's
# scripts, which find the die, macros and bands by query, on this build folder. Each stage's key holds its
# inputs' content, so a changed floorplan rebuilds from there.

COMPACT_BUILD ?= build/compact
COMPACT_PLAN ?=
# The router's antenna check and repair read the kit's diode_2 with the gate area that its LEF gives the diode pin,
# which lifted a small gate's ratio fourfold where sign-off's check counts the diode as diffusion alone, and three
# met5 nets passed the flow and failed sign-off (compact-7). The compact top's layout reads a copy of the cells'
# LEF without that line, made here from the kit's.
COMPACT_CELL_LEF = $(COMPACT_BUILD)/views/sky130_fd_sc_hd.lef
COMPACT_ENV = TOP_BUILD=$(COMPACT_BUILD) COMPACT_PLAN=$(COMPACT_PLAN) CELL_LEF=$(COMPACT_CELL_LEF) EXTRACT_RUN="$(EXTRACT_RUN)" \
	RECOVER_RUN="$(PNR_RUN)"
COMPACT_MODES = func bist shift capture
COMPACT_CAPTURE_SDC = constraints/capture.sdc
# The floorplan's key holds the capture constraints, which the closing ECO stage reads
COMPACT_KEYED = $(COMPACT_CAPTURE_SDC)
COMPACT_SETTINGS = flow/compact/settings.tcl
# Bands of a trial plan, which the floorplan reads from the environment when they are set
COMPACT_BANDS = $(if $(COMPACT_UPPER_BAND),COMPACT_UPPER_BAND=$(COMPACT_UPPER_BAND)) \
	$(if $(COMPACT_LOWER_BAND),COMPACT_LOWER_BAND=$(COMPACT_LOWER_BAND)) \
	$(if $(COMPACT_GROUP_REGIONS),COMPACT_GROUP_REGIONS=$(COMPACT_GROUP_REGIONS)) \
	$(if $(COMPACT_OUTER_WRITE_SIDE),COMPACT_OUTER_WRITE_SIDE=$(COMPACT_OUTER_WRITE_SIDE)) \
	$(if $(COMPACT_SIDE_KEEPOUT),COMPACT_SIDE_KEEPOUT=$(COMPACT_SIDE_KEEPOUT)) \
	$(if $(COMPACT_CENTRAL_CHANNEL),COMPACT_CENTRAL_CHANNEL=$(COMPACT_CENTRAL_CHANNEL)) \
	$(if $(COMPACT_ANTENNA_GUARD),COMPACT_ANTENNA_GUARD=$(COMPACT_ANTENNA_GUARD)) \
	$(if $(COMPACT_SPINE_PLAN),COMPACT_SPINE_PLAN=$(COMPACT_SPINE_PLAN))
# Clock stage: the compact top's own for the floorplan's spine, release 1.0's script for the even one
COMPACT_CTS_SCRIPT = $(if $(filter even,$(COMPACT_SPINE_PLAN)),flow/top/cts.tcl,flow/compact/cts.tcl)
# Global-route and closing stages, and the clock settings that release 2.1's stages read (flow/release21.mk)
COMPACT_GR_SCRIPT ?= flow/compact/global_route.tcl
COMPACT_ECO_SCRIPT ?= flow/compact/eco.tcl
COMPACT_CLOCK_INPUTS ?=
# Further inputs of the closing stage, such as release 2.1's power recovery session
COMPACT_ECO_INPUTS ?=
# Build folder whose placement a release keeps, if any
COMPACT_PLACE_FROM ?=
# The centre of the die in the pictures: the four SRAMs, the bays and the central block
COMPACT_CENTRE_AREA = 3900 0 10180 600

.PHONY: compact compact-synth compact-floorplan compact-pdn compact-place compact-cts compact-global-route \
	compact-route compact-final compact-gds compact-report compact-timing compact-pictures compact-congestion
all: compact
compact: $(COMPACT_BUILD)/final.gds compact-report compact-timing compact-pictures compact-congestion
compact-synth: $(COMPACT_BUILD)/synth.v
compact-floorplan: $(COMPACT_BUILD)/floorplan.def
compact-pdn: $(COMPACT_BUILD)/pdn.def
compact-place: $(COMPACT_BUILD)/place.def
compact-report: $(foreach mode,$(TOP_MODES),$(COMPACT_BUILD)/reports/timing_$(mode).txt)
compact-cts: $(COMPACT_BUILD)/cts.def
compact-global-route: $(COMPACT_BUILD)/global_route.def
compact-route: $(COMPACT_BUILD)/route.def
compact-final: $(COMPACT_BUILD)/final.def
compact-gds: $(COMPACT_BUILD)/final.gds
compact-timing: $(foreach mode,$(COMPACT_MODES),$(COMPACT_BUILD)/reports/final_timing_$(mode).txt)
compact-pictures: $(foreach picture,place place_centre final final_centre final_clock final_clock_centre,\
	$(COMPACT_BUILD)/$(picture).png)
compact-congestion: $(COMPACT_BUILD)/global_route_congestion.png $(COMPACT_BUILD)/global_route_congestion_centre.png

# Synthesis: the patched RTL of release 1.1, synthesized once for both the ECO and this layout
$(COMPACT_BUILD)/synth.key: $(ECO1_BUILD)/synth.key FORCE
	@$(STAGE_KEY) $@ "" $<

$(COMPACT_BUILD)/synth.v: $(COMPACT_BUILD)/synth.key $(ECO1_BUILD)/synth.v
	cp $(ECO1_BUILD)/synth.v $@

# Cells' LEF without the diode's gate area
$(COMPACT_CELL_LEF): $(CELL_LEF)
	mkdir -p $(@D)
	awk '/^MACRO sky130_fd_sc_hd__diode_2$$/ { diode = 1 } /^END sky130_fd_sc_hd__diode_2$$/ { diode = 0 } \
		!(diode && /ANTENNAGATEAREA/)' $< > $@
	test $$(grep -c ANTENNAGATEAREA $<) -eq $$(($$(grep -c ANTENNAGATEAREA $@) + 1))

# Floorplan, scan twins, taps and pins
$(COMPACT_BUILD)/floorplan.key: $(COMPACT_BUILD)/synth.key $(COLGROUP_LEF) $(COLGROUP_LIBS) $(COMPACT_CELL_LEF) FORCE
	@$(STAGE_KEY) $@ "$(PNR) $(COMPACT_PLAN) $(COMPACT_BANDS)" $(COMPACT_BUILD)/synth.key $(COLGROUP_LEF) \
		$(COLGROUP_LIBS) $(TOP_LAYOUT_INPUTS) $(COMPACT_KEYED) $(COMPACT_SETTINGS) flow/compact/floorplan.tcl flow/top/scan_swap.tcl \
		flow/top/pins.tcl $(COMPACT_CELL_LEF)

$(COMPACT_BUILD)/floorplan.def: $(COMPACT_BUILD)/floorplan.key $(COMPACT_BUILD)/synth.v
	$(COMPACT_ENV) $(COMPACT_BANDS) $(PNR_RUN) -log $(COMPACT_BUILD)/floorplan.log flow/compact/floorplan.tcl \
		> /dev/null || (tail -20 $(COMPACT_BUILD)/floorplan.log; exit 1)

# Power grid and feed points
$(COMPACT_BUILD)/pdn.key: $(COMPACT_BUILD)/floorplan.key FORCE
	@$(STAGE_KEY) $@ "$(PNR)" $< $(TOP_LAYOUT_INPUTS) $(COMPACT_SETTINGS) flow/compact/pdn.tcl

$(COMPACT_BUILD)/pdn.def: $(COMPACT_BUILD)/pdn.key $(COMPACT_BUILD)/floorplan.def
	$(COMPACT_ENV) $(PNR_RUN) -log $(COMPACT_BUILD)/pdn.log flow/compact/pdn.tcl > /dev/null \
		|| (tail -20 $(COMPACT_BUILD)/pdn.log; exit 1)

# Global placement, scan stitching, repair and detailed placement
# The partition's chain list is read into the key, so it is made first: in an empty build folder the key was
# otherwise taken before the list existed, and the next make laid the top out again from placement (close-10).
ifeq ($(COMPACT_PLACE_FROM),)
$(COMPACT_BUILD)/place.key: $(COMPACT_BUILD)/pdn.key $(COLGROUP_BUILD)/scan_chains.txt FORCE
	@$(STAGE_KEY) $@ "$(PNR) $(DONT_USE_CELLS)" $< $(TOP_LAYOUT_INPUTS) flow/compact/place.tcl flow/top/scan_stitch.tcl \
		$(COLGROUP_BUILD)/scan_chains.txt

$(COMPACT_BUILD)/place.def $(COMPACT_BUILD)/scan_chains.txt &: $(COMPACT_BUILD)/place.key $(COMPACT_BUILD)/pdn.def \
		$(COLGROUP_BUILD)/scan_chains.txt
	$(COMPACT_ENV) $(PNR_RUN) -log $(COMPACT_BUILD)/place.log flow/compact/place.tcl > /dev/null \
		|| (tail -20 $(COMPACT_BUILD)/place.log; exit 1)
else
# A release that keeps another build's placement reads its placed DEF with this build's partition views, and takes
# its scan chains and placement regions (flow/release21.mk). The grid is this build's own, made against its
# partition's abstract, whose met4 edge shapes differ: release 2.0's grid shorted them at 15 places (r21-top-5).
$(COMPACT_BUILD)/place.key: $(COMPACT_BUILD)/pdn.key $(COLGROUP_LEF) $(COLGROUP_LIBS) $(COMPACT_CELL_LEF) FORCE
	@$(STAGE_KEY) $@ "$(PNR)" $< $(COMPACT_PLACE_FROM)/place.def $(COMPACT_PLACE_FROM)/scan_chains.txt \
		$(COMPACT_PLACE_FROM)/regions.tcl $(COLGROUP_LEF) $(COLGROUP_LIBS) $(TOP_LAYOUT_INPUTS) $(COMPACT_CELL_LEF) \
		flow/compact/place_reuse.tcl scripts/def_sections.py

$(COMPACT_BUILD)/place.def $(COMPACT_BUILD)/scan_chains.txt &: $(COMPACT_BUILD)/place.key $(COMPACT_BUILD)/pdn.def
	mkdir -p $(COMPACT_BUILD)
	cp $(COMPACT_PLACE_FROM)/scan_chains.txt $(COMPACT_PLACE_FROM)/regions.tcl $(COMPACT_BUILD)/
	python3 scripts/def_sections.py $(COMPACT_PLACE_FROM)/place.def $(COMPACT_BUILD)/pdn.def \
		$(COMPACT_BUILD)/place_kept.def VIAS SPECIALNETS
	$(COMPACT_ENV) COMPACT_PLACE_FROM=$(COMPACT_PLACE_FROM) $(PNR_RUN) -log $(COMPACT_BUILD)/place.log \
		flow/compact/place_reuse.tcl > /dev/null || (tail -20 $(COMPACT_BUILD)/place.log; exit 1)
endif

# Placed timing, one session a mode
$(COMPACT_BUILD)/report.key: $(COMPACT_BUILD)/place.key FORCE
	@$(STAGE_KEY) $@ "$(PNR)" $< $(TOP_LAYOUT_INPUTS) flow/top/report.tcl

$(COMPACT_BUILD)/reports/timing_%.txt: $(COMPACT_BUILD)/report.key $(COMPACT_BUILD)/place.def
	$(COMPACT_ENV) SIGNOFF_MODE=$* $(PNR_RUN) -log $(COMPACT_BUILD)/report_$*.log flow/top/report.tcl > /dev/null \
		|| (tail -20 $(COMPACT_BUILD)/report_$*.log; exit 1)

# Clock spine, tree and repair at both corners
$(COMPACT_BUILD)/cts.key: $(COMPACT_BUILD)/place.key FORCE
	@$(STAGE_KEY) $@ "$(PNR) $(DONT_USE_CELLS)" $< $(TOP_TIMED_INPUTS) $(COMPACT_SETTINGS) $(COMPACT_CTS_SCRIPT) \
		flow/compact/spine.tcl flow/top/sram_clocks.tcl flow/clock_spine.tcl $(COMPACT_CLOCK_INPUTS)

$(COMPACT_BUILD)/cts.def: $(COMPACT_BUILD)/cts.key $(COMPACT_BUILD)/place.def
	$(COMPACT_ENV) $(COMPACT_BANDS) $(PNR_RUN) -log $(COMPACT_BUILD)/cts.log $(COMPACT_CTS_SCRIPT) > /dev/null \
		|| (tail -20 $(COMPACT_BUILD)/cts.log; exit 1)

# Global route, clock balance on its wires, repair and antenna diodes
$(COMPACT_BUILD)/global_route.key: $(COMPACT_BUILD)/cts.key FORCE
	@$(STAGE_KEY) $@ "$(PNR) $(DONT_USE_CELLS)" $< $(TOP_TIMED_INPUTS) $(COMPACT_SETTINGS) $(COLGROUP_LIB_FAST) \
		$(COMPACT_GR_SCRIPT) flow/compact/spine.tcl flow/top/sram_clocks.tcl flow/clock_spine.tcl $(COMPACT_CLOCK_INPUTS)

$(COMPACT_BUILD)/global_route.def: $(COMPACT_BUILD)/global_route.key $(COMPACT_BUILD)/cts.def
	$(COMPACT_ENV) $(COMPACT_BANDS) $(PNR_RUN) -log $(COMPACT_BUILD)/global_route.log $(COMPACT_GR_SCRIPT) \
		> /dev/null || (tail -20 $(COMPACT_BUILD)/global_route.log; exit 1)

# Decap, fill and detailed route
$(COMPACT_BUILD)/route.key: $(COMPACT_BUILD)/global_route.key FORCE
	@$(STAGE_KEY) $@ "$(PNR)" $< $(TOP_LAYOUT_INPUTS) flow/top/route.tcl

$(COMPACT_BUILD)/route.def: $(COMPACT_BUILD)/route.key $(COMPACT_BUILD)/global_route.def
	$(COMPACT_ENV) $(PNR_RUN) -log $(COMPACT_BUILD)/route.log flow/top/route.tcl > /dev/null \
		|| (tail -20 $(COMPACT_BUILD)/route.log; exit 1)

# Closing ECO stage: electrical and timing repair on the extracted routes, the changed nets routed again
$(COMPACT_BUILD)/eco.key: $(COMPACT_BUILD)/route.key FORCE
	@$(STAGE_KEY) $@ "$(PNR) $(EXTRACT_RUN) $(DONT_USE_CELLS)" $< $(TOP_TIMED_INPUTS) $(TOP_RC_RULES) \
		$(COMPACT_SETTINGS) $(COMPACT_CAPTURE_SDC) $(COMPACT_ECO_SCRIPT) flow/compact/spine.tcl flow/clock_spine.tcl \
		flow/compact/extract.tcl scripts/extract.tcl $(COMPACT_CLOCK_INPUTS) $(COMPACT_ECO_INPUTS)

$(COMPACT_BUILD)/eco.def: $(COMPACT_BUILD)/eco.key $(COMPACT_BUILD)/route.def
	$(COMPACT_ENV) $(COMPACT_BANDS) CAPTURE_SDC=$(COMPACT_CAPTURE_SDC) $(PNR_RUN) -log $(COMPACT_BUILD)/eco.log $(COMPACT_ECO_SCRIPT) \
		> /dev/null \
		|| (tail -20 $(COMPACT_BUILD)/eco.log; exit 1)

# Final database, netlist and extracted parasitics
$(COMPACT_BUILD)/finish.key: $(COMPACT_BUILD)/eco.key FORCE
	@$(STAGE_KEY) $@ "$(PNR) $(EXTRACT_RUN) $(TOP_MODES)" $< $(TOP_TIMED_INPUTS) $(TOP_RC_RULES) flow/top/finish.tcl \
		flow/top/sram_clocks.tcl flow/clock_spine.tcl flow/compact/extract.tcl scripts/extract.tcl

$(COMPACT_BUILD)/final.def $(COMPACT_BUILD)/final.v &: $(COMPACT_BUILD)/finish.key $(COMPACT_BUILD)/eco.def
	$(COMPACT_ENV) $(PNR_RUN) -log $(COMPACT_BUILD)/finish.log flow/top/finish.tcl > /dev/null \
		|| (tail -20 $(COMPACT_BUILD)/finish.log; exit 1)

# Timing per mode at both corners; capture reads its own constraints
$(COMPACT_BUILD)/reports/final_timing_%.txt: $(COMPACT_BUILD)/final.def flow/top/timing.tcl $(COMPACT_CAPTURE_SDC)
	$(COMPACT_ENV) SIGNOFF_MODE=$* TIMING_STAGE=final TOP_SDC=$(if $(filter capture,$*),$(COMPACT_CAPTURE_SDC),$(TOP_SDC)) \
		$(PNR_RUN) -log $(COMPACT_BUILD)/final_$*.log flow/top/timing.tcl > /dev/null \
		|| (tail -20 $(COMPACT_BUILD)/final_$*.log; exit 1)

# GDS from the kit's cells, the SRAM's layout and the partition's
$(COMPACT_BUILD)/gds.key: $(COMPACT_BUILD)/finish.key FORCE
	@$(STAGE_KEY) $@ "$(KLAYOUT)" $< $(CELL_GDS) $(SRAM_GDS) $(COLGROUP_GDS) $(PLATFORM_DIR)/sky130hd.lyt \
		flow/top/gds.py

$(COMPACT_BUILD)/final.gds: $(COMPACT_BUILD)/gds.key $(COMPACT_BUILD)/final.def
	$(KLAYOUT) -zz -r flow/top/gds.py -rd def_file=$(COMPACT_BUILD)/final.def -rd gds_file=$@ \
		> $(COMPACT_BUILD)/gds.log 2>&1 || (tail -20 $(COMPACT_BUILD)/gds.log; exit 1)

# Pictures: the whole die, and the SRAMs with the bays and the central block
# One rule per picture: the stage's DEF, the centre's area where its name says so, and the clock net alone
define compact_picture
$$(COMPACT_BUILD)/$(1).png: $$(COMPACT_BUILD)/$(2).def flow/top/picture.tcl
	PICTURE_DEF=$$< PICTURE_PNG=$$@ $(3) $$(PICTURE_RUN) flow/top/picture.tcl > $$(COMPACT_BUILD)/picture_$(1).log 2>&1 \
		&& test -s $$@ || (tail -20 $$(COMPACT_BUILD)/picture_$(1).log; exit 1)
endef
$(eval $(call compact_picture,place,place,))
$(eval $(call compact_picture,place_centre,place,PICTURE_AREA="$(COMPACT_CENTRE_AREA)"))
$(eval $(call compact_picture,final,final,))
$(eval $(call compact_picture,final_centre,final,PICTURE_AREA="$(COMPACT_CENTRE_AREA)"))
$(eval $(call compact_picture,final_clock,final,PICTURE_CLOCK=1))
$(eval $(call compact_picture,final_clock_centre,final,PICTURE_CLOCK=1 PICTURE_AREA="$(COMPACT_CENTRE_AREA)"))
$(eval $(call compact_picture,global_route,global_route,))

# Congestion maps of the global route
# They are drawn with ten rounds of the open router's rip-up, as for the trials: with fifty, the map of the whole
# die did not finish within the picture's ten minutes (compact-9).
$(COMPACT_BUILD)/global_route_congestion.png: $(COMPACT_BUILD)/global_route.def flow/compact/trial_congestion.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ $(PICTURE_RUN) flow/compact/trial_congestion.tcl > $(COMPACT_BUILD)/congestion.log 2>&1 \
		&& test -s $@ || (tail -20 $(COMPACT_BUILD)/congestion.log; exit 1)

$(COMPACT_BUILD)/global_route_congestion_centre.png: $(COMPACT_BUILD)/global_route.def flow/compact/trial_congestion.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_AREA="$(COMPACT_CENTRE_AREA)" $(PICTURE_RUN) flow/compact/trial_congestion.tcl \
		> $(COMPACT_BUILD)/congestion_centre.log 2>&1 && test -s $@ \
		|| (tail -20 $(COMPACT_BUILD)/congestion_centre.log; exit 1)

# Trial of a floorplan, judged before the flow's global route and its repair: the placed picture and the open
# router's congestion map computed on the clock tree's database, which it draws even where the route overflows
.PHONY: compact-trial
compact-trial: $(COMPACT_BUILD)/place.png $(COMPACT_BUILD)/place_centre.png $(COMPACT_BUILD)/cts_congestion.png \
	$(COMPACT_BUILD)/cts_congestion_centre.png $(COMPACT_BUILD)/reports/timing_func.txt

$(COMPACT_BUILD)/cts_congestion.png: $(COMPACT_BUILD)/cts.def flow/compact/trial_congestion.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ $(PICTURE_RUN) flow/compact/trial_congestion.tcl > $(COMPACT_BUILD)/cts_congestion.log 2>&1 \
		&& test -s $@ || (tail -20 $(COMPACT_BUILD)/cts_congestion.log; exit 1)

$(COMPACT_BUILD)/cts_congestion_centre.png: $(COMPACT_BUILD)/cts.def flow/compact/trial_congestion.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_AREA="$(COMPACT_CENTRE_AREA)" $(PICTURE_RUN) flow/compact/trial_congestion.tcl \
		> $(COMPACT_BUILD)/cts_congestion_centre.log 2>&1 && test -s $@ \
		|| (tail -20 $(COMPACT_BUILD)/cts_congestion_centre.log; exit 1)
