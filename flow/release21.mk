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
	COMPACT_BUILD=$(R21_COMPACT_BUILD) \
	COMPACT_CTS_SCRIPT=flow/compact/cts_r21.tcl \
	COMPACT_GR_SCRIPT=flow/compact/global_route_r21.tcl \
	COMPACT_ECO_SCRIPT=flow/compact/eco_r21.tcl \
	COMPACT_CLOCK_INPUTS="flow/compact/settings_r21.tcl flow/clock_leaves.tcl"

.PHONY: colgroup-r21 signoff-colgroup-r21
colgroup-r21:
	$(MAKE) $(R21_VARS) colgroup $(R21_COLGROUP_BUILD)/scan_chains.txt

signoff-colgroup-r21: colgroup-r21
	signoff run signoff/eoc_colgroup_r21.toml $(SIGNOFF_FLAGS)

.PHONY: compact-r21 signoff-compact-r21
compact-r21: colgroup-r21
	$(MAKE) $(R21_VARS) compact

signoff-compact-r21: compact-r21
	signoff run signoff/eoc_top_r21.toml $(SIGNOFF_FLAGS)
