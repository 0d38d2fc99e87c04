# driffield-eoc build

include tools/tools.mk

# Kit
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
LIB_SLOW = $(KIT_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_FAST = $(KIT_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
LIB_TYPICAL = $(KIT_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
TECH_LEF = $(KIT_DIR)/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF = $(KIT_DIR)/lef/sky130_fd_sc_hd.lef
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd

# Probe and power-domain cells have no place here
DONT_USE_CELLS = *__probe* *__lpflow*

# Synthesis maps only to flops that have a plain scan twin. Enable flops are kept out too, because their
# scan twins are slower.
SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) *__edf* *__sedf* *__sdf* *__dfxbp* *__dfrbp* *__dfsbp* *__dfbb* *__dfrtn*

export PDK_ROOT FLOW_HOME LIB_SLOW LIB_FAST LIB_TYPICAL TECH_LEF CELL_LEF PLATFORM_DIR DONT_USE_CELLS THREADS

# Each level adds its own targets to all and its own checks to ci
.PHONY: all ci FORCE
all: colgroup top-congestion
ci: colgroup-ci ci-signoff ci-faults top-early compact-early

FORCE:

include flow/colgroup/colgroup.mk
include tools/equiv.mk
-include flow/top/top.mk
-include flow/top/congestion.mk
-include eco/eco1/eco1.mk
-include flow/compact/compact.mk
-include flow/compact/checks.mk
-include flow/release21.mk
-include eco/eco2/eco2.mk
include flow/checks.mk
include tools/checks.mk
include tools/sim.mk

# Sign-off checks that need only the sources, at both levels, each in its own folder
SIGNOFF_SOURCE_CHECKS = lock,design,bench,coverage,mutants

.PHONY: ci-signoff ci-faults
ci-signoff: $(ECO1_SRC)/design.json $(ECO2_SRC)/design.json
	signoff run signoff/eoc_top.toml --only $(SIGNOFF_SOURCE_CHECKS) --out build/signoff/ci_top
	signoff run signoff/eoc_colgroup.toml --only $(SIGNOFF_SOURCE_CHECKS) --out build/signoff/ci_colgroup
	signoff run signoff/eoc_top_eco1.toml --only $(SIGNOFF_SOURCE_CHECKS) --out build/signoff/ci_top_eco1
	signoff run signoff/eoc_top_eco2.toml --only $(SIGNOFF_SOURCE_CHECKS) --out build/signoff/ci_top_eco2
	signoff run signoff/eoc_top_compact.toml --only lock --out build/signoff/ci_top_compact
	signoff run signoff/eoc_colgroup_r21.toml --only lock --out build/signoff/ci_colgroup_r21
	signoff run signoff/eoc_top_r21.toml --only lock --out build/signoff/ci_top_r21

# Whole sign-off of release 2.0 from a clean build: the partition and the compact top, then the project's own
# checks across them
# Each level's sign-off and the own checks run in turn whatever the one before gave, so that a failing run still
# reports every check, and the target fails at the end if any of them failed.
.PHONY: signoff signoff-compact signoff-compact-only own-checks-compact
signoff:
	@mkdir -p $(CHECKS_BUILD); status=0; rm -f $(CHECKS_BUILD)/signoff_steps.txt.new; \
	for step in signoff-colgroup signoff-compact-only own-checks-compact; do \
		if $(MAKE) $$step; then result=pass; else result=FAIL; status=1; fi; \
		echo "$$result $$step" >> $(CHECKS_BUILD)/signoff_steps.txt.new; \
	done; \
	echo "make signoff:"; cat $(CHECKS_BUILD)/signoff_steps.txt.new; \
	mv $(CHECKS_BUILD)/signoff_steps.txt.new $(CHECKS_BUILD)/signoff_steps.txt; exit $$status

signoff-compact: compact signoff-colgroup
	signoff run signoff/eoc_top_compact.toml $(SIGNOFF_FLAGS)

# The top's sign-off alone, after the partition's in the same build folder
signoff-compact-only: compact
	signoff run signoff/eoc_top_compact.toml $(SIGNOFF_FLAGS)

own-checks-compact: compact
	$(MAKE) compact-own-checks

# Whole sign-off of ECO 2 on release 2.0's compact top: the partition, the changed top, then the project's own
# checks across them, each whatever the one before gave
.PHONY: signoff-eco2 signoff-eco2-only own-checks-eco2
signoff-eco2:
	@mkdir -p $(ECO2_CHECKS); status=0; rm -f $(ECO2_CHECKS)/signoff_steps.txt.new; \
	for step in signoff-colgroup signoff-eco2-only own-checks-eco2; do \
		if $(MAKE) $$step; then result=pass; else result=FAIL; status=1; fi; \
		echo "$$result $$step" >> $(ECO2_CHECKS)/signoff_steps.txt.new; \
	done; \
	echo "make signoff-eco2:"; cat $(ECO2_CHECKS)/signoff_steps.txt.new; \
	mv $(ECO2_CHECKS)/signoff_steps.txt.new $(ECO2_CHECKS)/signoff_steps.txt; exit $$status

signoff-eco2-only: eco2
	signoff run signoff/eoc_top_eco2.toml $(SIGNOFF_FLAGS)

own-checks-eco2: eco2
	$(MAKE) eco2-own-checks

# Whole sign-off of releases 1.0 and 1.1 from a clean build: both levels of release 1.0 and ECO 1, then the
# project's own checks across them
.PHONY: signoff-releases-1 signoff-colgroup signoff-top own-checks signoff-eco1 own-checks-eco1
signoff-releases-1: signoff-colgroup signoff-top own-checks signoff-eco1 own-checks-eco1

signoff-colgroup: colgroup
	signoff run signoff/eoc_colgroup.toml $(SIGNOFF_FLAGS)

signoff-top: top signoff-colgroup
	signoff run signoff/eoc_top.toml $(SIGNOFF_FLAGS)

own-checks: signoff-top
	$(MAKE) check-utilization check-scan-chains check-ir check-flat-timing check-sram-slack check-skew \
		check-scan-colgroup check-scan-top check-reset-colgroup check-reset-top

signoff-eco1: eco1 signoff-colgroup
	signoff run signoff/eoc_top_eco1.toml $(SIGNOFF_FLAGS)

own-checks-eco1: signoff-eco1
	$(MAKE) eco1-own-checks

# The same run with the release bars, under which no item may stay open
.PHONY: release
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# Deliberate faults of the project's own checks, and ECO 1's chip-select assertion and mutants on its patched RTL
ci-faults: colgroup-equiv-selftest $(COLGROUP_BUILD)/place.def
	sh tests/cases/floorplan_fault.sh $(COLGROUP_BUILD)/place.def flow/colgroup/settings.tcl $(CELL_LEF) build/faults/floorplan
	$(MAKE) eco1-select-fault eco1-rtl-mutants compact-floorplan-fault eco2-regport-fault

# The top's constraints held to its limits on its synthesized netlist, which CI does not place
.PHONY: top-early
top-early: $(TOP_BUILD)/synth.v
	signoff run signoff/eoc_top.toml --early $<

# The compact top's constraints and taps on its placed database, which CI builds from the routed partition
.PHONY: compact-early
compact-early: $(COMPACT_BUILD)/place.def
	signoff run signoff/eoc_top_compact.toml --early $<

# Hand-off views of both levels for chip integration
# Every timing view, SPEF and SDC is written in a session of its own. The per-mode SDCs are plain files,
# without the sign-off command's procedure that the sources use to find the mean clock arrival.
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES = func bist shift
HANDOFF_LEVELS = eoc_top eoc_colgroup

# Release 2.0.1 hands over the compact top with ECO 2 on it and the unchanged partition. Release 2.0's views come
# from HANDOFF_TOP_BUILD=build/compact, release 1.1's from HANDOFF_TOP_BUILD=build/eco1
# HANDOFF_CHAINS=build/top/scan_chains.txt HANDOFF_CAPTURE_SDC=eco/eco1/capture.sdc, and release 1.0's top from
# build/top.
HANDOFF_TOP_BUILD ?= $(ECO2_BUILD)
HANDOFF_CHAINS ?= $(COMPACT_BUILD)/scan_chains.txt
HANDOFF_CAPTURE_SDC ?= $(COMPACT_CAPTURE_SDC)

HANDOFF_FLAT = FLAT_NETLISTS="$(HANDOFF_TOP_BUILD)/final.v $(FLAT_COLGROUP_NETLIST)" \
	FLAT_SPEF=$(HANDOFF_TOP_BUILD)/final_slow.spef
HANDOFF_FLAT_FAST = FLAT_NETLISTS="$(HANDOFF_TOP_BUILD)/final.v $(FLAT_COLGROUP_NETLIST)" \
	FLAT_SPEF=$(HANDOFF_TOP_BUILD)/final_fast.spef

.PHONY: handoff
handoff: $(HANDOFF_TOP_BUILD)/final.def $(HANDOFF_TOP_BUILD)/final.gds $(HANDOFF_TOP_BUILD)/final.v \
		$(HANDOFF_CHAINS) $(HANDOFF_CAPTURE_SDC) \
		$(COLGROUP_VIEW_FILES) $(COLGROUP_BUILD)/final.v $(COLGROUP_BUILD)/scan_chains.txt \
		flow/top/handoff_views.tcl flow/handoff_sdc.tcl scripts/clock_latency.tcl
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_WORK)

# Top: abstract, then parasitics and timing view per corner
	grep -v set_driving_cell $(TOP_SDC) > $(HANDOFF_WORK)/eoc_top_views.sdc
	TOP_BUILD=$(HANDOFF_TOP_BUILD) VIEW=abstract HANDOFF_DIR=$(HANDOFF_DIR) $(PNR_RUN) flow/top/handoff_views.tcl \
		> $(HANDOFF_WORK)/eoc_top_abstract.log 2>&1 || (tail -20 $(HANDOFF_WORK)/eoc_top_abstract.log; exit 1)
	for corner in $(HANDOFF_CORNERS); do \
		TOP_BUILD=$(HANDOFF_TOP_BUILD) VIEW=$$corner HANDOFF_DIR=$(HANDOFF_DIR) VIEWS_SDC=$(HANDOFF_WORK)/eoc_top_views.sdc \
		COLGROUP_LIB_TYPICAL=$(COLGROUP_VIEWS)/eoc_colgroup_tt_025C_1v80.lib \
		$(PNR_RUN) flow/top/handoff_views.tcl > $(HANDOFF_WORK)/eoc_top_$$corner.log 2>&1 \
			|| { tail -20 $(HANDOFF_WORK)/eoc_top_$$corner.log; exit 1; }; \
	done
	cp $(HANDOFF_TOP_BUILD)/final.gds $(HANDOFF_DIR)/eoc_top.gds
	cp $(HANDOFF_TOP_BUILD)/final.v $(HANDOFF_DIR)/eoc_top.v
	cp $(HANDOFF_CHAINS) $(HANDOFF_DIR)/eoc_top_scan_chains.txt

# Partition: the views that the top was built with
	cp $(COLGROUP_VIEWS)/eoc_colgroup.gds $(COLGROUP_VIEWS)/eoc_colgroup.lef $(HANDOFF_DIR)/
	for corner in $(HANDOFF_CORNERS); do \
		cp $(COLGROUP_VIEWS)/eoc_colgroup_$$corner.lib $(COLGROUP_VIEWS)/eoc_colgroup_$$corner.spef \
			$(HANDOFF_DIR)/ || exit 1; \
	done
	cp $(COLGROUP_BUILD)/final.v $(HANDOFF_DIR)/eoc_colgroup.v
	cp $(COLGROUP_BUILD)/scan_chains.txt $(HANDOFF_DIR)/eoc_colgroup_scan_chains.txt

# Constraints, one plain SDC per level and mode
	for level in $(HANDOFF_LEVELS); do \
		for mode in $(HANDOFF_MODES); do \
			TOP_BUILD=$(HANDOFF_TOP_BUILD) HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF_DIR)/$${level}_$$mode.sdc \
			$(PNR_RUN) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/$${level}_$$mode.log 2>&1 \
				|| { tail -20 $(HANDOFF_WORK)/$${level}_$$mode.log; exit 1; }; \
		done; \
	done
	TOP_BUILD=$(HANDOFF_TOP_BUILD) TOP_SDC=$(HANDOFF_CAPTURE_SDC) HANDOFF_LEVEL=eoc_top HANDOFF_MODE=capture \
		HANDOFF_SDC=$(HANDOFF_DIR)/eoc_top_capture.sdc $(PNR_RUN) flow/handoff_sdc.tcl \
		> $(HANDOFF_WORK)/eoc_top_capture.log 2>&1 || { tail -20 $(HANDOFF_WORK)/eoc_top_capture.log; exit 1; }

# Clock latency at the partitions' clk pins, flat over both levels
	$(call flat_session,ss_100C_1v60,func) $(HANDOFF_FLAT) CLOCK_LATENCY_FILE=$(HANDOFF_DIR)/eoc_top_clock_latency_ss_100C_1v60.txt \
		$(PNR_RUN) -log $(HANDOFF_WORK)/clock_latency_ss_100C_1v60.log scripts/clock_latency.tcl > /dev/null \
		|| { tail -5 $(HANDOFF_WORK)/clock_latency_ss_100C_1v60.log; exit 1; }
	$(call flat_session,ff_n40C_1v95,func) $(HANDOFF_FLAT_FAST) CLOCK_LATENCY_FILE=$(HANDOFF_DIR)/eoc_top_clock_latency_ff_n40C_1v95.txt \
		$(PNR_RUN) -log $(HANDOFF_WORK)/clock_latency_ff_n40C_1v95.log scripts/clock_latency.tcl > /dev/null \
		|| { tail -5 $(HANDOFF_WORK)/clock_latency_ff_n40C_1v95.log; exit 1; }

# Manifest of the views, with the commit they were built from
	{ \
		echo "driffield-eoc hand-off views"; \
		echo "commit $$(git rev-parse HEAD)"; \
		if [ -z "$$(git status --porcelain)" ]; then echo "tree clean"; else echo "tree with uncommitted changes"; fi; \
		echo; \
		cd $(HANDOFF_DIR) && find . -maxdepth 1 -type f ! -name MANIFEST.txt -printf '%f\n' | sort | xargs sha256sum; \
	} > $(HANDOFF_DIR)/MANIFEST.txt
