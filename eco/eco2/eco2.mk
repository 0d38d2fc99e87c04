# ECO 2 on release 2.0's routed compact top: patched sources, their synthesis, the layout change, GDS and checks

ECO2_BUILD ?= build/eco2
ECO2_SRC = $(ECO2_BUILD)/src
ECO2_PATCH = eco/eco2/eco2.patch
ECO2_TOP_RTL = $(addprefix $(ECO2_SRC)/,$(ECO1_TOP_RTL))
ECO2_MODES = func bist shift capture

.PHONY: eco2 eco2-src eco2-synth eco2-layout eco2-timing eco2-pictures
all: eco2
eco2: $(ECO2_SRC)/design.json $(ECO2_BUILD)/synth.v $(ECO2_BUILD)/final.gds eco2-timing eco2-pictures
eco2-src: $(ECO2_SRC)/design.json
eco2-synth: $(ECO2_BUILD)/synth.v
eco2-layout: $(ECO2_BUILD)/final.def
eco2-timing: $(foreach mode,$(ECO2_MODES),$(ECO2_BUILD)/reports/final_timing_$(mode).txt)
eco2-pictures: $(ECO2_BUILD)/final.png $(ECO2_BUILD)/final_centre.png $(ECO2_BUILD)/change.png

# Patched copy of the sources
# Release 1.1's patched copy with this patch on it, and the copy's design file names the copy.
$(ECO2_BUILD)/src.key: $(ECO1_BUILD)/src.key FORCE
	@$(STAGE_KEY) $@ "" $< $(ECO2_PATCH)

$(ECO2_SRC)/design.json: $(ECO2_BUILD)/src.key $(ECO1_SRC)/design.json
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_BUILD)
	cp -r $(ECO1_SRC) $(ECO2_SRC)
	patch -s -p1 -d $(ECO2_SRC) < $(ECO2_PATCH)
	sed -i 's#"$(ECO1_SRC)/#"$(ECO2_SRC)/#' $@
	! grep -q '"$(ECO1_SRC)/' $@

# Synthesis of the patched RTL, which sign-off's equivalence takes as the new function
$(ECO2_BUILD)/synth.key: $(ECO2_BUILD)/src.key $(SRAM_LIB) $(SRAM_LEF) FORCE
	@$(STAGE_KEY) $@ "$(SYNTH) $(SYNTH_DONT_USE_CELLS)" $< $(TOP_SDC) tools/synth.tcl $(TOP_KIT)

$(ECO2_BUILD)/synth.v: $(ECO2_BUILD)/synth.key $(ECO2_SRC)/design.json
	mkdir -p $(ECO2_BUILD)/reports
	DESIGN_TOP=eoc_top SYNTH_BLACKBOXES=eoc_colgroup ADDITIONAL_LIBS=$(SRAM_LIB) \
	RTL_FILES="$(addprefix $(ECO2_SRC)/,$(COLGROUP_DECLARATION)) $(ECO2_TOP_RTL)" \
	DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS)" SDC_FILE=$(TOP_SDC) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ECO2_BUILD)/reports \
		$(SYNTH_RUN) > $(ECO2_BUILD)/synth.log 2>&1 || (tail -20 $(ECO2_BUILD)/synth.log; exit 1)

# Layout change on the release's final database, routed again only where pins changed
ECO2_ENV = TOP_BUILD=$(ECO2_BUILD) CELL_LEF=$(COMPACT_CELL_LEF) EXTRACT_RUN="$(EXTRACT_RUN)" \
	ECO_START_DB=$(COMPACT_BUILD)/final.odb ECO_START_SPEF_SLOW=$(COMPACT_BUILD)/final_slow.spef \
	ECO_START_SPEF_FAST=$(COMPACT_BUILD)/final_fast.spef

$(ECO2_BUILD)/layout.key: $(COMPACT_BUILD)/finish.key FORCE
	@$(STAGE_KEY) $@ "$(PNR) $(EXTRACT_RUN) $(THREADS)" $< $(TOP_TIMED_INPUTS) $(TOP_RC_RULES) $(COMPACT_SETTINGS) \
		eco/eco2/eco.tcl flow/compact/extract.tcl scripts/extract.tcl

$(ECO2_BUILD)/final.def $(ECO2_BUILD)/final.v &: $(ECO2_BUILD)/layout.key $(COMPACT_BUILD)/final.def
	mkdir -p $(ECO2_BUILD)/reports
	$(ECO2_ENV) $(PNR_RUN) -log $(ECO2_BUILD)/eco.log eco/eco2/eco.tcl > /dev/null \
		|| (tail -20 $(ECO2_BUILD)/eco.log; exit 1)

# Timing per mode at both corners; capture reads its own constraints
$(ECO2_BUILD)/reports/final_timing_%.txt: $(ECO2_BUILD)/final.def flow/top/timing.tcl $(COMPACT_CAPTURE_SDC)
	$(ECO2_ENV) SIGNOFF_MODE=$* TIMING_STAGE=final TOP_SDC=$(if $(filter capture,$*),$(COMPACT_CAPTURE_SDC),$(TOP_SDC)) \
		$(PNR_RUN) -log $(ECO2_BUILD)/final_$*.log flow/top/timing.tcl > /dev/null \
		|| (tail -20 $(ECO2_BUILD)/final_$*.log; exit 1)

# GDS
$(ECO2_BUILD)/final.gds: $(ECO2_BUILD)/final.def $(COMPACT_BUILD)/gds.key
	$(KLAYOUT) -zz -r flow/top/gds.py -rd def_file=$< -rd gds_file=$@ \
		> $(ECO2_BUILD)/gds.log 2>&1 || (tail -20 $(ECO2_BUILD)/gds.log; exit 1)

# Pictures: the whole die, the SRAMs with the central block, and the changed nets
$(ECO2_BUILD)/final.png: $(ECO2_BUILD)/final.def flow/top/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ $(PICTURE_RUN) flow/top/picture.tcl > $(ECO2_BUILD)/picture_final.log 2>&1 \
		&& test -s $@ || (tail -20 $(ECO2_BUILD)/picture_final.log; exit 1)

$(ECO2_BUILD)/final_centre.png: $(ECO2_BUILD)/final.def flow/top/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_AREA="$(COMPACT_CENTRE_AREA)" \
		$(PICTURE_RUN) flow/top/picture.tcl > $(ECO2_BUILD)/picture_final_centre.log 2>&1 && test -s $@ \
		|| (tail -20 $(ECO2_BUILD)/picture_final_centre.log; exit 1)

$(ECO2_BUILD)/change.png: $(ECO2_BUILD)/final.def eco/eco2/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_SUMMARY=$(ECO2_BUILD)/reports/eco2_summary.txt \
		$(PICTURE_RUN) eco/eco2/picture.tcl > $(ECO2_BUILD)/picture_change.log 2>&1 && test -s $@ \
		|| (tail -20 $(ECO2_BUILD)/picture_change.log; exit 1)

# Project checks on the ECO's database
# The partition is unchanged and keeps its own. Flat timing, SRAM slack and clock skew run on the ECO netlist with
# the partition's, on the port budgets that the ECO's own layout resolves. Scan and reset simulations run on the
# ECO netlist with the release's chains and the patched testbenches and SRAM model.
ECO2_CHECKS = $(ECO2_BUILD)/checks
ECO2_FLAT_SDC = $(ECO2_CHECKS)/sdc
ECO2_SIM_SRAM_MODEL = $(ECO2_SRC)/model/sram_fault_pkg.sv $(ECO2_SRC)/model/sky130_sram_2kbyte_1rw1r_32x512_8.sv
ECO2_SCAN_SOURCES = $(ECO2_SIM_SRAM_MODEL) $(ECO2_SRC)/tests/scan/scan_flush.sv $(ECO2_SRC)/tests/scan/top_scan_tb.sv
ECO2_CHECK_VARS = CHECKS_BUILD=$(ECO2_CHECKS) SIM_BUILD=$(ECO2_BUILD)/sims \
	FLAT_TOP_NETLIST=$(ECO2_BUILD)/final.v FLAT_TOP_SPEF_ss_100C_1v60=$(ECO2_BUILD)/final_slow.spef \
	FLAT_TOP_SPEF_ff_n40C_1v95=$(ECO2_BUILD)/final_fast.spef CHECK_TOP_NETLIST=$(ECO2_BUILD)/final.v \
	TOP_SIM_NETLIST=$(ECO2_BUILD)/final.v TOP_CHAIN_LIST=$(COMPACT_BUILD)/scan_chains.txt \
	SIM_SRAM_MODEL="$(ECO2_SIM_SRAM_MODEL)" TOP_SCAN_SOURCES="$(ECO2_SCAN_SOURCES)" FLAT_SDC_DIR=$(ECO2_FLAT_SDC)
ECO2_TOP_CHECKS = check-flat-timing eco2-flat-capture check-sram-slack check-sram-slack-faults check-skew \
	check-scan-chains check-scan-top check-reset-top
ECO2_LEVEL_CHECKS = check-scan-colgroup check-reset-colgroup check-utilization eco2-floorplan eco2-ir \
	eco2-regport-fault

.PHONY: eco2-own-checks eco2-flat-capture eco2-floorplan eco2-ir eco2-regport-fault \
	$(addprefix eco2-flat-capture-,$(COMPACT_FLAT_CORNERS))

# Every check runs on a failing database too (-k), and the summary lists each one's result
eco2-own-checks: $(ECO2_BUILD)/final.def $(ECO2_SRC)/design.json \
		$(foreach mode,$(TOP_MODES) capture,$(ECO2_FLAT_SDC)/eoc_top_$(mode).sdc)
	@mkdir -p $(ECO2_CHECKS)
	@status=0; : > $(ECO2_CHECKS)/summary.txt; \
	for check in $(ECO2_TOP_CHECKS); do \
		if $(MAKE) -k $(ECO2_CHECK_VARS) $$check; then result=pass; else result=FAIL; status=1; fi; \
		echo "$$result $$check" >> $(ECO2_CHECKS)/summary.txt; \
	done; \
	for check in $(ECO2_LEVEL_CHECKS); do \
		if $(MAKE) -k SIM_BUILD=$(ECO2_BUILD)/sims CHECKS_BUILD=$(ECO2_CHECKS) $$check; then result=pass; \
		else result=FAIL; status=1; fi; \
		echo "$$result $$check" >> $(ECO2_CHECKS)/summary.txt; \
	done; \
	echo "own checks of ECO 2:"; cat $(ECO2_CHECKS)/summary.txt; exit $$status

# Plain constraints of each mode as the hand-off's writer resolves them on the ECO's layout
$(ECO2_FLAT_SDC)/eoc_top_%.sdc: $(ECO2_BUILD)/final.def flow/handoff_sdc.tcl $(TOP_SDC) $(COMPACT_CAPTURE_SDC)
	mkdir -p $(@D)
	TOP_BUILD=$(ECO2_BUILD) TOP_SDC=$(if $(filter capture,$*),$(COMPACT_CAPTURE_SDC),$(TOP_SDC)) \
		HANDOFF_LEVEL=eoc_top HANDOFF_MODE=$* HANDOFF_SDC=$@ $(PNR_RUN) flow/handoff_sdc.tcl > $(@D)/eoc_top_$*.log 2>&1 \
		|| { tail -20 $(@D)/eoc_top_$*.log; rm -f $@; exit 1; }

# Capture mode, flat across both levels
eco2-flat-capture: $(addprefix eco2-flat-capture-,$(COMPACT_FLAT_CORNERS))

eco2-flat-capture-%: $(ECO2_BUILD)/final.v $(COLGROUP_BUILD)/final.v $(ECO2_FLAT_SDC)/eoc_top_capture.sdc
	mkdir -p $(FLAT_OUT)
	$(call flat_session,$*,capture) FLAT_SDC=$(ECO2_FLAT_SDC)/eoc_top_capture.sdc \
		$(call flat_run,scripts/flat_timing.tcl,$(FLAT_OUT)/timing_capture-$*.log)

# Outline, partitions, SRAMs, blockages, pins and layers of the changed top
eco2-floorplan: $(ECO2_BUILD)/final.def
	python3 scripts/check_floorplan.py compact $< flow/top/settings.tcl --lef $(COMPACT_FLOORPLAN_LEFS)

# The 3% per rail is shared as 1% in the partition and 2% at the top
eco2-ir:
	python3 scripts/ir_sum.py --level colgroup $(SIGNOFF_REPORTS)/eoc_colgroup/report.json 1.0 \
		--level top $(SIGNOFF_REPORTS)/eoc_top_eco2/report.json 2.0

# The testbench's case of a BIST start held across rst_n must fail on the release's register port. The bench's
# verdict line is read, since its fail task only prints and leaves the exit code at 0.
ECO2_FAULT_MESSAGE = BENCH FAIL: BIST start held across rst_n

eco2-regport-fault: $(ECO2_SRC)/design.json
	mkdir -p $(ECO2_CHECKS)/faults
	$(call sim_run,eoc_tb,model/eoc_model_pkg.sv $(ECO2_SIM_SRAM_MODEL) \
		$(addprefix $(ECO2_SRC)/,$(COLGROUP_DECLARATION)) $(filter-out $(ECO2_SRC)/rtl/top/eoc_regport.sv,$(ECO2_TOP_RTL)) \
		$(ECO1_SRC)/rtl/top/eoc_regport.sv $(ECO2_SRC)/tb/eoc_link_receiver.sv $(ECO2_SRC)/tb/eoc_tb.sv,\
		+test=reset_core +seed=5 +period_ns=12.5,$(ECO2_CHECKS)/faults/eco2_regport.log) || true
	grep '$(ECO2_FAULT_MESSAGE)' $(ECO2_CHECKS)/faults/eco2_regport.log \
		|| { tail -20 $(ECO2_CHECKS)/faults/eco2_regport.log; echo "eco2-regport-fault: the case passed the release's port"; exit 1; }
	@echo "eco2-regport-fault: caught on the release's register port"
