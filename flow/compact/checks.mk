# Project checks of the compact top with its partitions

COMPACT_CHECKS = $(COMPACT_BUILD)/checks
# Sign-off runs whose drop the levels' shares are summed from
COMPACT_COLGROUP_SIGNOFF ?= eoc_colgroup
COMPACT_TOP_SIGNOFF ?= eoc_top_compact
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
	compact-floorplan-fault compact-ir $(COMPACT_AIM_CHECKS)
# Checks of a release's own aims, which release 2.1 sets (flow/release21.mk)
COMPACT_AIM_CHECKS ?=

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

# Latest clock arrival of the die at ss, flat over both levels, against the release's insertion aim, and the
# same check once on a copy of the segments whose latest arrival is raised past the aim, which it must fail
COMPACT_INSERTION_AIM ?= 6.0
COMPACT_SEGMENTS_SS = $(COMPACT_CHECKS)/flat/clock_segments_ss_100C_1v60.txt

.PHONY: compact-clock-insertion compact-clock-insertion-fault
compact-clock-insertion: compact-clock-segments-ss_100C_1v60
	python3 scripts/clock_insertion_check.py $(COMPACT_SEGMENTS_SS) $(COMPACT_INSERTION_AIM)

compact-clock-insertion-fault: compact-clock-segments-ss_100C_1v60
	mkdir -p $(COMPACT_CHECKS)/faults
	sed -f tests/cases/clock_insertion_fault.sed $(COMPACT_SEGMENTS_SS) > $(COMPACT_CHECKS)/faults/clock_segments_late.txt
	! cmp -s $(COMPACT_SEGMENTS_SS) $(COMPACT_CHECKS)/faults/clock_segments_late.txt
	! python3 scripts/clock_insertion_check.py $(COMPACT_CHECKS)/faults/clock_segments_late.txt $(COMPACT_INSERTION_AIM)
	@echo "compact-clock-insertion-fault: the deliberate fault was found"

# Total power against a baseline release: the total at the workload falls by at least what the clock networks
# save, from the sign-off reports of both levels, so it runs after sign-off. The same check runs once on a copy of
# the top's report whose total is raised, which it must fail.
COMPACT_POWER_BASELINE ?=
COMPACT_PARTITIONS = 4
compact_power_aim = python3 scripts/power_aim_check.py --top $(1) \
	--partition $(SIGNOFF_REPORTS)/$(COMPACT_COLGROUP_SIGNOFF)/report.json --partitions $(COMPACT_PARTITIONS) \
	--baseline $(COMPACT_POWER_BASELINE)

.PHONY: compact-power-aim compact-power-aim-fault
compact-power-aim:
	$(call compact_power_aim,$(SIGNOFF_REPORTS)/$(COMPACT_TOP_SIGNOFF)/report.json)

compact-power-aim-fault:
	mkdir -p $(COMPACT_CHECKS)/faults
	sed -E -f tests/cases/power_aim_fault.sed $(SIGNOFF_REPORTS)/$(COMPACT_TOP_SIGNOFF)/report.json \
		> $(COMPACT_CHECKS)/faults/power_report.json
	! cmp -s $(SIGNOFF_REPORTS)/$(COMPACT_TOP_SIGNOFF)/report.json $(COMPACT_CHECKS)/faults/power_report.json
	! $(call compact_power_aim,$(COMPACT_CHECKS)/faults/power_report.json)
	@echo "compact-power-aim-fault: the deliberate fault was found"

# No delay cell on the column bus's inputs (row H of the design review), read from the final DEF, and the same
# check once on a copy whose input buffer of col_data[0] is made a delay cell, which it must fail
COMPACT_COLUMN_NETS = 9728

.PHONY: compact-column-bus compact-column-bus-fault
compact-column-bus: $(COMPACT_BUILD)/final.def
	python3 scripts/column_bus_check.py $< --expect-nets $(COMPACT_COLUMN_NETS)

compact-column-bus-fault: $(COMPACT_BUILD)/final.def
	mkdir -p $(COMPACT_CHECKS)/faults
	sed -E -f tests/cases/column_bus_fault.sed $< > $(COMPACT_CHECKS)/faults/column_bus.def
	! cmp -s $< $(COMPACT_CHECKS)/faults/column_bus.def
	! python3 scripts/column_bus_check.py $(COMPACT_CHECKS)/faults/column_bus.def --expect-nets $(COMPACT_COLUMN_NETS)
	@echo "compact-column-bus-fault: the deliberate fault was found"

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
	python3 scripts/ir_sum.py --level colgroup $(SIGNOFF_REPORTS)/$(COMPACT_COLGROUP_SIGNOFF)/report.json 1.0 \
		--level top $(SIGNOFF_REPORTS)/$(COMPACT_TOP_SIGNOFF)/report.json 2.0

# Deliberate faults of the floorplan check, on edited copies of the placed top
compact-floorplan-fault: $(COMPACT_BUILD)/place.def
	sh tests/cases/compact_floorplan_fault.sh $< flow/top/settings.tcl $(COMPACT_CHECKS)/faults/floorplan \
		$(COMPACT_FLOORPLAN_LEFS)

# Power by mode
# Each mode's activity comes from a run on the final netlists: the testbench's workload and bist runs, and random
# data shifted through every chain at 50 ns. The power is taken over a window of each run (the whole workload run,
# as sign-off takes it, its saturated stretch, BIST while the engine is busy, and shift once every flop holds
# random data), and each mode's static drop is then solved at both levels with that power. The target runs by hand,
# outside CI, in about 22 minutes on four threads, and keeps 3.5 GB of VCDs of the whole runs.
MODE_POWER = $(COMPACT_CHECKS)/mode_power
MODE_POWER_RUN = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit
MODE_POWER_BENCH = model/eoc_model_pkg.sv $(ECO1_SIM_SRAM_MODEL) $(ECO1_SRC)/tb/eoc_link_receiver.sv \
	$(ECO1_SRC)/tb/eoc_tb.sv
MODE_POWER_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
MODE_POWER_SRAM_LIB = $(MODE_POWER)/sram_power.lib
MODE_POWER_VOLTS = 1.8
# Sign-off's power adds 5 mW at full rate to each SRAM's view, and so does the drop here
MODE_IR_SRAM_MW = 5.0

# Run, simulated test, window signal (- for the whole run), scope of the design, mode of the constraints
MODE_POWER_WINDOWS = workload:workload:-:eoc_tb/dut:func \
	workload_saturated:workload:eoc_tb/window_open:eoc_tb/dut:func \
	bist:bist:eoc_tb/dut/u_bist.busy:eoc_tb/dut:bist \
	shift:shift:top_shift_power_tb/measure:top_shift_power_tb/dut:shift
MODE_POWER_NAMES = $(foreach window,$(MODE_POWER_WINDOWS),$(firstword $(subst :, ,$(window))))
mode_field = $(word $(2),$(subst :, ,$(filter $(1):%,$(MODE_POWER_WINDOWS))))

# Runs one session, keeps its log and shows its figures
mode_power_session = $(MODE_POWER_RUN) $(1) > $(2) 2>&1; status=$$?; \
	grep -E '^(FIGURE|FAIL|mode_|typical_)' $(2) || tail -5 $(2); exit $$status

.PHONY: compact-mode-power compact-mode-power-inputs $(addprefix compact-mode-power-,$(MODE_POWER_NAMES))

compact-mode-power: compact-mode-power-inputs
	@status=0; for run in $(MODE_POWER_NAMES); do $(MAKE) compact-mode-power-$$run || status=1; done; \
	cat $(foreach run,$(MODE_POWER_NAMES),$(MODE_POWER)/power_$(run).log $(MODE_POWER)/ir_$(run)_top.log \
		$(MODE_POWER)/ir_$(run)_colgroup.log) | grep '^FIGURE' > $(MODE_POWER)/figures.txt; \
	cat $(MODE_POWER)/figures.txt; exit $$status

# Activity, parasitics at the typical corner, the SRAM's view for power and the feed points
# The kit's SRAM view times the read data from the falling clock edge, behind which the timer gives no pin the
# activity of the run, so the power sessions read a copy with those two arcs made combinational.
compact-mode-power-inputs: $(ECO1_SRC)/design.json $(SRAM_LIB) \
		$(foreach mode,func bist shift,$(COMPACT_FLAT_SDC)/eoc_top_$(mode).sdc)
	mkdir -p $(MODE_POWER)
	$(MAKE) $(COMPACT_CHECK_VARS) SIM_BUILD=$(MODE_POWER) TOP_BENCH_SOURCES="$(MODE_POWER_BENCH)" \
		activity-workload activity-bist activity-shift
	TYPICAL_DEF=$(COMPACT_BUILD)/final.def TYPICAL_MACRO_LEFS="$(SRAM_LEF) $(COLGROUP_LEF)" \
		TYPICAL_RULES=$(MODE_POWER_RULES) TYPICAL_SPEF=$(MODE_POWER)/eoc_top_typical.spef \
		$(call mode_power_session,scripts/typical_parasitics.tcl,$(MODE_POWER)/eoc_top_typical.log)
	TYPICAL_DEF=$(COLGROUP_BUILD)/final.def TYPICAL_RULES=$(MODE_POWER_RULES) \
		TYPICAL_SPEF=$(MODE_POWER)/eoc_colgroup_typical.spef \
		$(call mode_power_session,scripts/typical_parasitics.tcl,$(MODE_POWER)/eoc_colgroup_typical.log)
	sed 's/timing_type : falling_edge;/timing_type : combinational;/' $(SRAM_LIB) > $(MODE_POWER_SRAM_LIB)
	! cmp -s $(SRAM_LIB) $(MODE_POWER_SRAM_LIB)
	python3 scripts/feed_points.py signoff/eoc_top_compact.toml VDD $(MODE_POWER_VOLTS) $(MODE_POWER)/VDD.vsrc
	python3 scripts/feed_points.py signoff/eoc_top_compact.toml VSS 0 $(MODE_POWER)/VSS.vsrc

# One run's window, its power, and the drop at the top and in the partition that draws most
$(addprefix compact-mode-power-,$(MODE_POWER_NAMES)): compact-mode-power-%:
	python3 scripts/vcd_window.py $(MODE_POWER)/activity/$(call mode_field,$*,2).vcd $(MODE_POWER)/$*.vcd \
		--hold-unknown $(if $(filter-out -,$(call mode_field,$*,3)),--while $(call mode_field,$*,3))
	POWER_RUN=$* POWER_VCD=$(MODE_POWER)/$*.vcd POWER_SCOPE=$(call mode_field,$*,4) \
		POWER_SDC=$(COMPACT_FLAT_SDC)/eoc_top_$(call mode_field,$*,5).sdc POWER_SRAM_LIB=$(MODE_POWER_SRAM_LIB) \
		POWER_NETLISTS="$(COMPACT_BUILD)/final.v $(COLGROUP_BUILD)/final.v" \
		POWER_SPEF=$(MODE_POWER)/eoc_top_typical.spef POWER_BLOCK_SPEF=$(MODE_POWER)/eoc_colgroup_typical.spef \
		POWER_BLOCK_INSTANCES="$(FLAT_INSTANCES)" POWER_OUT=$(MODE_POWER) \
		$(call mode_power_session,scripts/mode_power.tcl,$(MODE_POWER)/power_$*.log)
	IR_LEVEL=top IR_RUN=$* IR_DEF=$(COMPACT_BUILD)/final.def IR_MACRO_LEFS="$(SRAM_LEF) $(COLGROUP_LEF)" \
		IR_POWER=$(MODE_POWER)/$*_top.json IR_VOLTS=$(MODE_POWER_VOLTS) IR_SRAM_ADDED_MW=$(MODE_IR_SRAM_MW) \
		IR_SOURCES_VDD=$(MODE_POWER)/VDD.vsrc IR_SOURCES_VSS=$(MODE_POWER)/VSS.vsrc IR_OUT=$(MODE_POWER) \
		$(call mode_power_session,scripts/mode_ir.tcl,$(MODE_POWER)/ir_$*_top.log)
	IR_LEVEL=colgroup IR_RUN=$* IR_DEF=$(COLGROUP_BUILD)/final.def IR_POWER=$(MODE_POWER)/$*_colgroup.json \
		IR_VOLTS=$(MODE_POWER_VOLTS) IR_OUT=$(MODE_POWER) \
		$(call mode_power_session,scripts/mode_ir.tcl,$(MODE_POWER)/ir_$*_colgroup.log)
	rm $(MODE_POWER)/$*.vcd
