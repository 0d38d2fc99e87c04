# ECO 1 on the release's routed top: patched sources, their synthesis, the layout change, GDS and checks

ECO1_BUILD ?= build/eco1
ECO1_SRC = $(ECO1_BUILD)/src
ECO1_PATCH = eco/eco1/eco1.patch
ECO1_CAPTURE_SDC = eco/eco1/capture.sdc
ECO1_COPIED = design.json $(sort $(wildcard rtl/*/*.sv tb/*.sv model/*.sv tests/*/*.sv))
ECO1_TOP_RTL = $(sort $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv))
ECO1_MODES = func bist shift capture

.PHONY: eco1 eco1-src eco1-synth eco1-layout eco1-timing eco1-pictures
all: eco1
eco1: $(ECO1_SRC)/design.json $(ECO1_BUILD)/synth.v $(ECO1_BUILD)/final.gds eco1-timing eco1-pictures
eco1-src: $(ECO1_SRC)/design.json
eco1-synth: $(ECO1_BUILD)/synth.v
eco1-layout: $(ECO1_BUILD)/final.def
eco1-timing: $(foreach mode,$(ECO1_MODES),$(ECO1_BUILD)/reports/final_timing_$(mode).txt)
eco1-pictures: $(ECO1_BUILD)/final.png $(ECO1_BUILD)/final_centre.png $(ECO1_BUILD)/change.png

# Patched copy of the sources
# The frozen files are copied and patched, and the copy's design file names the copy.
$(ECO1_BUILD)/src.key: FORCE
	@$(STAGE_KEY) $@ "" $(ECO1_PATCH) $(ECO1_COPIED)

$(ECO1_SRC)/design.json: $(ECO1_BUILD)/src.key
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp --parents $(ECO1_COPIED) $(ECO1_SRC)/
	patch -s -p1 -d $(ECO1_SRC) < $(ECO1_PATCH)
	sed -i -E 's#"((rtl|tb|model|tests)/)#"$(ECO1_SRC)/\1#' $@

# Synthesis of the patched RTL, which sign-off's equivalence takes as the new function
$(ECO1_BUILD)/synth.key: $(ECO1_BUILD)/src.key $(SRAM_LIB) $(SRAM_LEF) FORCE
	@$(STAGE_KEY) $@ "$(SYNTH) $(SYNTH_DONT_USE_CELLS)" $< $(TOP_SDC) tools/synth.tcl $(TOP_KIT)

$(ECO1_BUILD)/synth.v: $(ECO1_BUILD)/synth.key $(ECO1_SRC)/design.json
	mkdir -p $(ECO1_BUILD)/reports
	DESIGN_TOP=eoc_top SYNTH_BLACKBOXES=eoc_colgroup ADDITIONAL_LIBS=$(SRAM_LIB) \
	RTL_FILES="$(addprefix $(ECO1_SRC)/,$(COLGROUP_DECLARATION) $(ECO1_TOP_RTL))" \
	DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS)" SDC_FILE=$(TOP_SDC) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ECO1_BUILD)/reports \
		$(SYNTH_RUN) > $(ECO1_BUILD)/synth.log 2>&1 || (tail -20 $(ECO1_BUILD)/synth.log; exit 1)

# Layout change on the release's final database, routed again only where pins changed
ECO1_ENV = TOP_BUILD=$(ECO1_BUILD) ECO_START_DB=$(TOP_BUILD)/final.odb \
	ECO_START_SPEF_SLOW=$(TOP_BUILD)/final_slow.spef ECO_START_SPEF_FAST=$(TOP_BUILD)/final_fast.spef

$(ECO1_BUILD)/layout.key: $(TOP_BUILD)/finish.key FORCE
	@$(STAGE_KEY) $@ "$(PNR) $(THREADS)" $< $(TOP_TIMED_INPUTS) $(TOP_RC_RULES) eco/eco1/eco.tcl eco/eco1/settings.tcl

$(ECO1_BUILD)/final.def $(ECO1_BUILD)/final.v &: $(ECO1_BUILD)/layout.key $(TOP_BUILD)/final.def
	mkdir -p $(ECO1_BUILD)/reports
	$(ECO1_ENV) $(PNR_RUN) -log $(ECO1_BUILD)/eco.log eco/eco1/eco.tcl > /dev/null \
		|| (tail -20 $(ECO1_BUILD)/eco.log; exit 1)

# Timing per mode at both corners; capture reads its own constraints
$(ECO1_BUILD)/reports/final_timing_%.txt: $(ECO1_BUILD)/final.def flow/top/timing.tcl $(ECO1_CAPTURE_SDC)
	SIGNOFF_MODE=$* TOP_BUILD=$(ECO1_BUILD) $(if $(filter capture,$*),TOP_SDC=$(ECO1_CAPTURE_SDC)) \
		$(PNR_RUN) -log $(ECO1_BUILD)/final_$*.log flow/top/timing.tcl > /dev/null \
		|| (tail -20 $(ECO1_BUILD)/final_$*.log; exit 1)

# GDS
$(ECO1_BUILD)/final.gds: $(ECO1_BUILD)/final.def $(TOP_BUILD)/gds.key
	$(KLAYOUT) -zz -r flow/top/gds.py -rd def_file=$< -rd gds_file=$@ \
		> $(ECO1_BUILD)/gds.log 2>&1 || (tail -20 $(ECO1_BUILD)/gds.log; exit 1)

# Pictures: the whole die, and the SRAM row with the central block
$(ECO1_BUILD)/final.png: $(ECO1_BUILD)/final.def flow/top/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ $(PICTURE_RUN) flow/top/picture.tcl > $(ECO1_BUILD)/picture_final.log 2>&1 \
		&& test -s $@ || (tail -20 $(ECO1_BUILD)/picture_final.log; exit 1)

$(ECO1_BUILD)/final_centre.png: $(ECO1_BUILD)/final.def flow/top/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_AREA="5300 0 8780 651" \
		$(PICTURE_RUN) flow/top/picture.tcl > $(ECO1_BUILD)/picture_final_centre.log 2>&1 && test -s $@ \
		|| (tail -20 $(ECO1_BUILD)/picture_final_centre.log; exit 1)

$(ECO1_BUILD)/change.png: $(ECO1_BUILD)/final.def eco/eco1/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_AREA="5300 0 8780 651" \
		$(PICTURE_RUN) eco/eco1/picture.tcl > $(ECO1_BUILD)/picture_change.log 2>&1 && test -s $@ \
		|| (tail -20 $(ECO1_BUILD)/picture_change.log; exit 1)

# Project checks on the ECO's database
# The partition is unchanged and keeps its own. Flat timing, SRAM slack and clock skew run on the ECO netlist with
# the partition's, scan and reset simulations on the ECO netlist with the patched testbenches and SRAM model.
ECO1_CHECKS = $(ECO1_BUILD)/checks
ECO1_SIM_SRAM_MODEL = $(ECO1_SRC)/model/sram_fault_pkg.sv $(ECO1_SRC)/model/sky130_sram_2kbyte_1rw1r_32x512_8.sv
ECO1_SCAN_SOURCES = $(ECO1_SIM_SRAM_MODEL) $(ECO1_SRC)/tests/scan/scan_flush.sv $(ECO1_SRC)/tests/scan/top_scan_tb.sv
ECO1_CHECK_VARS = CHECKS_BUILD=$(ECO1_CHECKS) SIM_BUILD=$(ECO1_BUILD)/sims SIGNOFF_REPORTS=build/signoff \
	FLAT_TOP_NETLIST=$(ECO1_BUILD)/final.v FLAT_TOP_SPEF_ss_100C_1v60=$(ECO1_BUILD)/final_slow.spef \
	FLAT_TOP_SPEF_ff_n40C_1v95=$(ECO1_BUILD)/final_fast.spef CHECK_TOP_NETLIST=$(ECO1_BUILD)/final.v \
	TOP_SIM_NETLIST=$(ECO1_BUILD)/final.v SIM_SRAM_MODEL="$(ECO1_SIM_SRAM_MODEL)" \
	TOP_SCAN_SOURCES="$(ECO1_SCAN_SOURCES)"

.PHONY: eco1-own-checks eco1-flat-capture eco1-floorplan eco1-select-fault eco1-rtl-mutants eco1-capture-fault
eco1-own-checks: $(ECO1_BUILD)/final.def $(ECO1_SRC)/design.json
	$(MAKE) $(ECO1_CHECK_VARS) check-flat-timing eco1-flat-capture check-sram-slack check-skew check-scan-chains \
		check-scan-top check-reset-top eco1-floorplan eco1-select-fault eco1-rtl-mutants eco1-capture-fault
	$(MAKE) check-utilization check-scan-colgroup check-reset-colgroup
	python3 scripts/ir_sum.py --level colgroup build/signoff/eoc_colgroup/report.json 1.0 \
		--level top build/signoff/eoc_top_eco1/report.json 2.0

# Capture mode, flat across both levels, on its own constraints
ECO1_FLAT_CORNERS = ss_100C_1v60 ff_n40C_1v95
eco1-flat-capture: $(addprefix eco1-flat-capture-,$(ECO1_FLAT_CORNERS))

eco1-flat-capture-%: $(ECO1_BUILD)/final.v $(COLGROUP_BUILD)/final.v
	mkdir -p $(FLAT_OUT)
	$(call flat_session,$*,capture) FLAT_SDC=$(ECO1_CAPTURE_SDC) \
		$(call flat_run,scripts/flat_timing.tcl,$(FLAT_OUT)/timing_capture-$*.log)

# Keep-outs, pins, macro places and layers of the changed top
eco1-floorplan: $(ECO1_BUILD)/final.def
	python3 scripts/check_floorplan.py top $< flow/top/settings.tcl --lef $(CELL_LEF) $(SRAM_LEF) $(COLGROUP_LEF)

# The chip-select assertion must fail on the release's RTL, under the patched testbench and SRAM model
eco1-select-fault: $(ECO1_SRC)/design.json
	$(call expect_failure,eco1_select,$(SIM) sim $(SIM_OPTIONS) --top eoc_tb $(SIM_KIT_MODELS) \
		model/eoc_model_pkg.sv $(ECO1_SIM_SRAM_MODEL) $(COLGROUP_DECLARATION) $(ECO1_TOP_RTL) \
		$(ECO1_SRC)/tb/eoc_link_receiver.sv $(ECO1_SRC)/tb/eoc_tb.sv +test=bist_traffic +seed=4 +test_mode_first \
		+period_ns=12.5,SRAM SELECT FAIL)

# Mutants of the new logic on the patched RTL, each in the run that raises test_mode in mid-traffic. A mutant is
# caught when the run ends on the named message; the simulator's exit code is not read, because the bench's own
# verdict line is what counts.
ECO1_BENCH_RUN = $(SIM) sim $(SIM_OPTIONS) --top eoc_tb $(SIM_KIT_MODELS) model/eoc_model_pkg.sv $(ECO1_SIM_SRAM_MODEL) \
	$(addprefix $(ECO1_SRC)/,$(COLGROUP_DECLARATION) $(filter-out rtl/top/eoc_sram.sv,$(ECO1_TOP_RTL))) \
	$(ECO1_CHECKS)/mutant/eoc_sram.sv $(ECO1_SRC)/tb/eoc_link_receiver.sv $(ECO1_SRC)/tb/eoc_tb.sv \
	+test=bist_traffic +seed=4 +test_mode_first +period_ns=12.5

eco1-rtl-mutants: $(ECO1_SRC)/design.json tests/cases/eco1_rtl_mutants.txt
	mkdir -p $(ECO1_CHECKS)/mutant
	grep -v '^#' tests/cases/eco1_rtl_mutants.txt | while IFS='|' read -r message edit; do \
		sed "$$edit" $(ECO1_SRC)/rtl/top/eoc_sram.sv > $(ECO1_CHECKS)/mutant/eoc_sram.sv; \
		if cmp -s $(ECO1_SRC)/rtl/top/eoc_sram.sv $(ECO1_CHECKS)/mutant/eoc_sram.sv; then \
			echo "eco1 mutant '$$edit' changes nothing"; exit 1; fi; \
		$(ECO1_BENCH_RUN) > $(ECO1_CHECKS)/mutant/run.log 2>&1; \
		if ! grep -q "$$message" $(ECO1_CHECKS)/mutant/run.log; then \
			echo "eco1 mutant '$$edit' survived"; exit 1; fi; \
		echo "eco1 mutant '$$edit': caught ($$message)"; \
	done

# The unknown read data reaches the chains in a capture once the capture gates open in test mode. The
# patched RTL's bench cannot show it, since only a netlist has chains.
eco1-capture-fault: $(ECO1_BUILD)/final.v $(ECO1_SRC)/design.json
	$(call expect_sim_failure,eco1_capture,tests/cases/eco1_capture_fault.sed,$(ECO1_BUILD)/final.v,\
		top_scan_tb,$(COLGROUP_SIM_NETLIST) $(ECO1_SCAN_SOURCES),+chain_list=$(TOP_CHAIN_LIST),SCAN)
