# Project checks of the compact top with its partitions

COMPACT_CHECKS = $(COMPACT_BUILD)/checks
COMPACT_FLAT_CORNERS = ss_100C_1v60 ff_n40C_1v95
COMPACT_FLOORPLAN_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(COLGROUP_LEF)

# The shared checks run in a make of their own on the compact netlist, its parasitics and chain list, with
# release 1.1's patched testbenches and SRAM model. Only the checks' inputs are overridden here, because a
# variable that goes into a stage key would start the layout again.
COMPACT_CHECK_VARS = CHECKS_BUILD=$(COMPACT_CHECKS) SIM_BUILD=$(COMPACT_BUILD)/sims \
	FLAT_TOP_NETLIST=$(COMPACT_BUILD)/final.v FLAT_TOP_SPEF_ss_100C_1v60=$(COMPACT_BUILD)/final_slow.spef \
	FLAT_TOP_SPEF_ff_n40C_1v95=$(COMPACT_BUILD)/final_fast.spef CHECK_TOP_NETLIST=$(COMPACT_BUILD)/final.v \
	TOP_SIM_NETLIST=$(COMPACT_BUILD)/final.v TOP_CHAIN_LIST=$(COMPACT_BUILD)/scan_chains.txt \
	SIM_SRAM_MODEL="$(ECO1_SIM_SRAM_MODEL)" TOP_SCAN_SOURCES="$(ECO1_SCAN_SOURCES)" FLAT_SDC_DIR=$(COMPACT_FLAT_SDC)

.PHONY: compact-own-checks compact-flat-capture compact-flat-sdc-fault compact-floorplan-check compact-utilization compact-ir \
	compact-floorplan-fault compact-clock-arrivals $(addprefix compact-clock-arrivals-,$(COMPACT_FLAT_CORNERS)) \
	compact-clock-segments $(addprefix compact-clock-segments-,$(COMPACT_FLAT_CORNERS))

# Every check runs on a failing database too, each of its modes and corners as well (-k), so that the record
# shows them all. The target fails at the end if any of them failed, and the summary lists each one's result.
COMPACT_TOP_CHECKS = check-flat-timing compact-flat-capture compact-flat-sdc-fault check-sram-slack check-skew \
	check-scan-chains check-scan-top check-reset-top
COMPACT_LEVEL_CHECKS = check-scan-colgroup check-reset-colgroup compact-utilization compact-floorplan-check \
	compact-floorplan-fault compact-ir

compact-own-checks: $(COMPACT_BUILD)/final.def $(ECO1_SRC)/design.json
	@mkdir -p $(COMPACT_CHECKS)
	@status=0; : > $(COMPACT_CHECKS)/summary.txt; \
	for check in $(COMPACT_TOP_CHECKS); do \
		if $(MAKE) -k $(COMPACT_CHECK_VARS) $$check; then result=pass; else result=FAIL; status=1; fi; \
		echo "$$result $$check" >> $(COMPACT_CHECKS)/summary.txt; \
	done; \
	for check in $(COMPACT_LEVEL_CHECKS); do \
		if $(MAKE) -k SIM_BUILD=$(COMPACT_BUILD)/sims $$check; then result=pass; else result=FAIL; status=1; fi; \
		echo "$$result $$check" >> $(COMPACT_CHECKS)/summary.txt; \
	done; \
	echo "own checks of the compact top:"; cat $(COMPACT_CHECKS)/summary.txt; exit $$status

# Constraints of the flat checks
# The flat sessions link both levels' netlists, so the sign-off command's procedure for the port budgets would
# count the partitions' registers into the mean clock arrival. The top's layout, its sign-off and the hand-off's
# SDCs count the top's registers alone, and in compact-12 and compact-13 the two means lay 0.48 ns apart at ss
# after the global route's clock balance had padded the top's taps: the flat session then gave the input ports
# a different budget from the one handed over and failed hold from rst_n, reg_rst_n, scan_in and reg_wdata by
# 0.255 ns. The flat checks of the compact top therefore read each mode's plain SDC as the hand-off's writer
# resolves it on the final layout, so that they time the same port budgets as sign-off and integration.
COMPACT_FLAT_SDC = $(COMPACT_CHECKS)/sdc

$(COMPACT_FLAT_SDC)/eoc_top_%.sdc: $(COMPACT_BUILD)/final.def flow/handoff_sdc.tcl $(TOP_SDC) $(COMPACT_CAPTURE_SDC)
	mkdir -p $(@D)
	TOP_BUILD=$(COMPACT_BUILD) TOP_SDC=$(if $(filter capture,$*),$(COMPACT_CAPTURE_SDC),$(TOP_SDC)) \
		HANDOFF_LEVEL=eoc_top HANDOFF_MODE=$* HANDOFF_SDC=$@ $(PNR_RUN) flow/handoff_sdc.tcl > $(@D)/eoc_top_$*.log 2>&1 \
		|| { tail -20 $(@D)/eoc_top_$*.log; rm -f $@; exit 1; }

# Capture mode, flat across both levels, on its own constraints
# The netlist and parasitics are set for these targets as well, so that a run on its own times the compact top
# and not the release 1.0 top.
compact-flat-capture: $(addprefix compact-flat-capture-,$(COMPACT_FLAT_CORNERS))

compact-flat-capture-%: CHECKS_BUILD = $(COMPACT_CHECKS)
compact-flat-capture-%: FLAT_TOP_NETLIST = $(COMPACT_BUILD)/final.v
compact-flat-capture-%: FLAT_TOP_SPEF_ss_100C_1v60 = $(COMPACT_BUILD)/final_slow.spef
compact-flat-capture-%: FLAT_TOP_SPEF_ff_n40C_1v95 = $(COMPACT_BUILD)/final_fast.spef
compact-flat-capture-%: $(COMPACT_BUILD)/final.v $(COLGROUP_BUILD)/final.v $(COMPACT_FLAT_SDC)/eoc_top_capture.sdc
	mkdir -p $(FLAT_OUT)
	$(call flat_session,$*,capture) FLAT_SDC=$(COMPACT_FLAT_SDC)/eoc_top_capture.sdc \
		$(call flat_run,scripts/flat_timing.tcl,$(FLAT_OUT)/timing_capture-$*.log)

# Bad input for the flat checks' constraints: the hold-side input delays 1 ns early must fail flat capture at ss
compact-flat-sdc-fault: CHECKS_BUILD = $(COMPACT_CHECKS)
compact-flat-sdc-fault: FLAT_TOP_NETLIST = $(COMPACT_BUILD)/final.v
compact-flat-sdc-fault: FLAT_TOP_SPEF_ss_100C_1v60 = $(COMPACT_BUILD)/final_slow.spef
compact-flat-sdc-fault: $(COMPACT_BUILD)/final.v $(COLGROUP_BUILD)/final.v $(COMPACT_FLAT_SDC)/eoc_top_capture.sdc \
		tests/cases/flat_sdc_fault.sed
	mkdir -p $(COMPACT_CHECKS)/faults
	sed -f tests/cases/flat_sdc_fault.sed $(COMPACT_FLAT_SDC)/eoc_top_capture.sdc > $(COMPACT_CHECKS)/faults/capture.sdc
	! cmp -s $(COMPACT_FLAT_SDC)/eoc_top_capture.sdc $(COMPACT_CHECKS)/faults/capture.sdc
	$(call expect_failure,flat_sdc,env $(call flat_session,ss_100C_1v60,capture) \
		FLAT_SDC=$(COMPACT_CHECKS)/faults/capture.sdc FLAT_OUT=$(COMPACT_CHECKS)/faults/flat \
		$(PNR_RUN) scripts/flat_timing.tcl,FAIL flat timing capture_ss_100C_1v60)

# Clock arrivals behind the column bus's hold, flat in func at both corners
# No layout file is a prerequisite, since make would start the layout of a missing one. The session fails on a
# missing file instead. A layout without a final database is measured with the netlist, its parasitics and
# CHECKS_BUILD set on the command line.
COMPACT_ARRIVALS = $(addprefix compact-clock-arrivals-,$(COMPACT_FLAT_CORNERS))
COMPACT_SEGMENTS = $(addprefix compact-clock-segments-,$(COMPACT_FLAT_CORNERS))

compact-clock-arrivals: $(COMPACT_ARRIVALS)

$(COMPACT_ARRIVALS) $(COMPACT_SEGMENTS): CHECKS_BUILD = $(COMPACT_CHECKS)
$(COMPACT_ARRIVALS) $(COMPACT_SEGMENTS): FLAT_TOP_NETLIST = $(COMPACT_BUILD)/final.v
$(COMPACT_ARRIVALS) $(COMPACT_SEGMENTS): FLAT_TOP_SPEF_ss_100C_1v60 = $(COMPACT_BUILD)/final_slow.spef
$(COMPACT_ARRIVALS) $(COMPACT_SEGMENTS): FLAT_TOP_SPEF_ff_n40C_1v95 = $(COMPACT_BUILD)/final_fast.spef
$(COMPACT_ARRIVALS): compact-clock-arrivals-%:
	mkdir -p $(FLAT_OUT)
	$(call flat_session,$*,func) CLOCK_ARRIVALS_FILE=$(FLAT_OUT)/clock_arrivals_$*.txt \
		$(call flat_run,scripts/clock_arrivals.tcl,$(FLAT_OUT)/clock_arrivals_$*.log)

# Clock insertion by segment on the way to the latest register and to one register of each region. The fast
# corner follows the registers that the slow corner chose.
compact-clock-segments: $(COMPACT_SEGMENTS)

compact-clock-segments-ff_n40C_1v95: compact-clock-segments-ss_100C_1v60
compact-clock-segments-ff_n40C_1v95: SEGMENTS_FROM = CLOCK_SEGMENTS_FROM=$(FLAT_OUT)/clock_segments_ss_100C_1v60.txt

$(COMPACT_SEGMENTS): compact-clock-segments-%:
	mkdir -p $(FLAT_OUT)
	$(call flat_session,$*,func) $(SEGMENTS_FROM) CLOCK_SEGMENTS_FILE=$(FLAT_OUT)/clock_segments_$*.txt \
		$(call flat_run,scripts/clock_segments.tcl,$(FLAT_OUT)/clock_segments_$*.log)

# Outline, partitions, SRAMs, blockages, pins and layers of the routed top
compact-floorplan-check: $(COMPACT_BUILD)/final.def
	python3 scripts/check_floorplan.py compact $< flow/top/settings.tcl --lef $(COMPACT_FLOORPLAN_LEFS)

# The partition is held to its 54% as before. The compact top has no utilization target, and its final figure
# over the rows is printed for the record.
compact-utilization: check-utilization $(COMPACT_BUILD)/final.def
	python3 scripts/check_floorplan.py compact $(COMPACT_BUILD)/final.def flow/top/settings.tcl \
		--lef $(COMPACT_FLOORPLAN_LEFS) | grep '^utilization'

# The 3% per rail is shared as 1% in the partition and 2% at the top
compact-ir:
	python3 scripts/ir_sum.py --level colgroup $(SIGNOFF_REPORTS)/eoc_colgroup/report.json 1.0 \
		--level top $(SIGNOFF_REPORTS)/eoc_top_compact/report.json 2.0

# Deliberate faults of the floorplan check, on edited copies of the placed top
compact-floorplan-fault: $(COMPACT_BUILD)/place.def
	sh tests/cases/compact_floorplan_fault.sh $< flow/top/settings.tcl $(COMPACT_CHECKS)/faults/floorplan \
		$(COMPACT_FLOORPLAN_LEFS)
