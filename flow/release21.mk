# Release 2.1: release 2.0's outlines, pins and function with the clock distribution of both levels redesigned
# for power and insertion (Clock distribution in the plan)
#
# Each level is release 2.0's flow on a build folder of its own, with the clock stages swapped. The targets call
# make again with these settings, so that every rule and stage key of release 2.0 applies unchanged.

R21_COLGROUP_BUILD = build/colgroup_r21
R21_COMPACT_BUILD = build/compact_r21
R21_VARS = COLGROUP_BUILD=$(R21_COLGROUP_BUILD) \
	COLGROUP_CTS_SCRIPT=flow/colgroup/cts_r21.tcl \
	COLGROUP_CTS_INPUTS="flow/clock_spine.tcl flow/clock_leaves.tcl flow/colgroup/settings_r21.tcl flow/colgroup/cts_r21.tcl flow/colgroup/reports.tcl" \
	COLGROUP_LEF=$(R21_COLGROUP_BUILD)/views/eoc_colgroup_top.lef \
	COMPACT_BUILD=$(R21_COMPACT_BUILD) COMPACT_PLACE_FROM=build/compact \
	COMPACT_CTS_SCRIPT=flow/compact/cts_r21.tcl \
	COMPACT_GR_SCRIPT=flow/compact/global_route_r21.tcl \
	COMPACT_ECO_SCRIPT=flow/compact/eco_r21.tcl \
	COMPACT_CLOCK_INPUTS="flow/compact/settings_r21.tcl flow/clock_leaves.tcl" \
	COMPACT_ECO_INPUTS=flow/compact/recover_r21.tcl \
	COMPACT_COLGROUP_SIGNOFF=eoc_colgroup_r21 COMPACT_TOP_SIGNOFF=eoc_top_r21 \
	COMPACT_AIM_CHECKS="compact-clock-insertion compact-clock-insertion-fault compact-power-aim compact-power-aim-fault compact-column-bus compact-column-bus-fault" \
	COMPACT_POWER_BASELINE="close-11 96.781 8.389 4.054"

.PHONY: colgroup-r21 signoff-colgroup-r21
colgroup-r21:
	$(MAKE) $(R21_VARS) colgroup $(R21_COLGROUP_BUILD)/scan_chains.txt $(R21_COLGROUP_BUILD)/final_clock.png \
		$(R21_COLGROUP_BUILD)/final_clock_centre.png

# Pictures of the partition's clock: the whole strip, and the four column slots at the centre
R21_COLGROUP_CLOCK_NETS = clk clock_spine_* clock_tap_* clock_gate_* clock_leaf_*
$(R21_COLGROUP_BUILD)/final_clock.png: $(R21_COLGROUP_BUILD)/final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_CLOCK="$(R21_COLGROUP_CLOCK_NETS)" \
		$(PICTURE_RUN) flow/picture.tcl > $(R21_COLGROUP_BUILD)/picture_final_clock.log 2>&1 && test -s $@ \
		|| (tail -20 $(R21_COLGROUP_BUILD)/picture_final_clock.log; exit 1)

$(R21_COLGROUP_BUILD)/final_clock_centre.png: $(R21_COLGROUP_BUILD)/final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_CLOCK="$(R21_COLGROUP_CLOCK_NETS)" PICTURE_AREA="1530 0 1970 1000" \
		$(PICTURE_RUN) flow/picture.tcl > $(R21_COLGROUP_BUILD)/picture_final_clock_centre.log 2>&1 && test -s $@ \
		|| (tail -20 $(R21_COLGROUP_BUILD)/picture_final_clock_centre.log; exit 1)

signoff-colgroup-r21: colgroup-r21
	signoff run signoff/eoc_colgroup_r21.toml $(SIGNOFF_FLAGS)

.PHONY: compact-r21 signoff-compact-r21
# The top keeps release 2.0's floorplan, grid and placement, which this make builds first
compact-r21: colgroup-r21 build/compact/place.def build/compact/scan_chains.txt
	$(MAKE) $(R21_VARS) compact

signoff-compact-r21: compact-r21
	signoff run signoff/eoc_top_r21.toml $(SIGNOFF_FLAGS)

# Whole sign-off of release 2.1 from a clean build: the partition, the compact top, then the project's own checks
.PHONY: signoff-r21 signoff-compact-r21-only own-checks-r21
signoff-r21:
	@mkdir -p $(R21_COMPACT_BUILD)/checks; status=0; rm -f $(R21_COMPACT_BUILD)/checks/signoff_steps.txt.new; \
	for step in signoff-colgroup-r21 signoff-compact-r21-only own-checks-r21; do \
		if $(MAKE) $$step; then result=pass; else result=FAIL; status=1; fi; \
		echo "$$result $$step" >> $(R21_COMPACT_BUILD)/checks/signoff_steps.txt.new; \
	done; \
	echo "make signoff-r21:"; cat $(R21_COMPACT_BUILD)/checks/signoff_steps.txt.new; \
	mv $(R21_COMPACT_BUILD)/checks/signoff_steps.txt.new $(R21_COMPACT_BUILD)/checks/signoff_steps.txt; exit $$status

signoff-compact-r21-only: compact-r21
	signoff run signoff/eoc_top_r21.toml $(SIGNOFF_FLAGS)

own-checks-r21: compact-r21
	$(MAKE) $(R21_VARS) compact-own-checks

# Hand-off views of release 2.1: the compact top and the partition of release 2.1, each view in a session of its own
.PHONY: handoff-r21
handoff-r21: compact-r21
	$(MAKE) $(R21_VARS) HANDOFF_DIR=build/handoff_r21 handoff

# Clock arrivals of release 2.1, flat over both levels, for the integration notes' latency table
.PHONY: compact-clock-arrivals-r21
compact-clock-arrivals-r21: compact-r21
	$(MAKE) $(R21_VARS) compact-clock-arrivals

# Power and static drop of release 2.1 in each mode, for the integration notes
.PHONY: compact-mode-power-r21
compact-mode-power-r21: compact-r21
	$(MAKE) $(R21_VARS) compact-mode-power
