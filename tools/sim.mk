# Gate-level simulations of the final netlists

SIM_BUILD ?= build/sims
COLGROUP_BUILD ?= build/colgroup
TOP_BUILD ?= build/top

COLGROUP_SIM_NETLIST ?= $(COLGROUP_BUILD)/final.v
COLGROUP_CHAIN_LIST ?= $(COLGROUP_BUILD)/scan_chains.txt
TOP_SIM_NETLIST ?= $(TOP_BUILD)/final.v
TOP_CHAIN_LIST ?= $(TOP_BUILD)/scan_chains.txt

SIM_KIT_MODELS = $(KIT_DIR)/verilog/primitives.v $(KIT_DIR)/verilog/sky130_fd_sc_hd.v
SIM_SRAM_MODEL = model/sram_fault_pkg.sv model/sky130_sram_2kbyte_1rw1r_32x512_8.sv

# Poppy runs the kit's functional models in four states, without specify blocks.
# Flops and latches get a delay of 1 ns while every other cell stays at zero, so that a flop on a deep branch of
# the clock tree never takes its neighbour's new value in the same edge.
SIM_OPTIONS = -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify --threads $(THREADS) --build-threads $(THREADS) --seed 1

COLGROUP_SCAN_SOURCES = tests/scan/scan_flush.sv tests/scan/colgroup_scan_tb.sv
TOP_SCAN_SOURCES = $(SIM_SRAM_MODEL) tests/scan/scan_flush.sv tests/scan/top_scan_tb.sv

.PHONY: check-scan-colgroup check-scan-top check-reset-colgroup check-reset-top check-sim-faults

# One run of testbench module $(1) on the sources $(2) after the kit's models, with plusargs $(3), into log $(4).
# The exit code is the simulator's, so a caller that judges the bench's own verdict line reads the log.
sim_run = $(SIM) sim $(SIM_OPTIONS) --top $(1) $(SIM_KIT_MODELS) $(2) $(3) > $(4) 2>&1

# One run: $(1) log name, $(2) testbench module, $(3) sources after the kit's models, $(4) plusargs.
# The testbench's own lines are shown and the simulator's exit code is kept.
define simulate
	mkdir -p $(SIM_BUILD)
	$(SIM) sim $(SIM_OPTIONS) --top $(2) $(SIM_KIT_MODELS) $(3) $(4) > $(SIM_BUILD)/$(1).log 2>&1; \
		status=$$?; grep -v -e warning $(SIM_BUILD)/$(1).log | tail -24; exit $$status
endef

check-scan-colgroup: $(COLGROUP_SIM_NETLIST) $(COLGROUP_CHAIN_LIST)
	$(call simulate,scan_colgroup,colgroup_scan_tb,$(COLGROUP_SIM_NETLIST) $(COLGROUP_SCAN_SOURCES),\
		+chain_list=$(COLGROUP_CHAIN_LIST))

check-scan-top: $(TOP_SIM_NETLIST) $(COLGROUP_SIM_NETLIST) $(TOP_CHAIN_LIST)
	$(call simulate,scan_top,top_scan_tb,$(TOP_SIM_NETLIST) $(COLGROUP_SIM_NETLIST) $(TOP_SCAN_SOURCES),\
		+chain_list=$(TOP_CHAIN_LIST))

check-reset-colgroup: $(COLGROUP_SIM_NETLIST)
	$(call simulate,reset_colgroup,colgroup_reset_tb,$(COLGROUP_SIM_NETLIST) tests/reset/colgroup_reset_tb.sv)

check-reset-top: $(TOP_SIM_NETLIST) $(COLGROUP_SIM_NETLIST)
	$(call simulate,reset_top,top_reset_tb,$(TOP_SIM_NETLIST) $(COLGROUP_SIM_NETLIST) $(SIM_SRAM_MODEL) \
		tests/reset/top_reset_tb.sv)

# Each check once on a netlist copy with a deliberate fault from tests/cases. The run must end on the
# testbench's own FAIL verdict, so that a compile error can't pass for a found fault.
# $(1) case name, $(2) fault script, $(3) netlist, $(4) testbench module, $(5) other sources, $(6) plusargs,
# $(7) verdict word
define expect_sim_failure
	mkdir -p $(SIM_BUILD)/faults
	sed -z -f $(2) $(3) > $(SIM_BUILD)/faults/$(1).v
	! cmp -s $(3) $(SIM_BUILD)/faults/$(1).v
	! $(SIM) sim $(SIM_OPTIONS) --top $(4) $(SIM_KIT_MODELS) $(SIM_BUILD)/faults/$(1).v $(5) $(6) \
		> $(SIM_BUILD)/faults/$(1).log 2>&1
	grep -h '$(7) FAIL' $(SIM_BUILD)/faults/$(1).log
	@echo "$(1): the deliberate fault was found"
endef

check-sim-faults: $(COLGROUP_SIM_NETLIST) $(COLGROUP_CHAIN_LIST) $(TOP_SIM_NETLIST) $(TOP_CHAIN_LIST)
	$(call expect_sim_failure,colgroup_scan,tests/cases/colgroup_scan_fault.sed,$(COLGROUP_SIM_NETLIST),\
		colgroup_scan_tb,$(COLGROUP_SCAN_SOURCES),+chain_list=$(COLGROUP_CHAIN_LIST),SCAN)
	$(call expect_sim_failure,colgroup_reset,tests/cases/colgroup_reset_fault.sed,$(COLGROUP_SIM_NETLIST),\
		colgroup_reset_tb,tests/reset/colgroup_reset_tb.sv,,RESET)
	$(call expect_sim_failure,top_scan,tests/cases/top_scan_fault.sed,$(TOP_SIM_NETLIST),\
		top_scan_tb,$(COLGROUP_SIM_NETLIST) $(TOP_SCAN_SOURCES),+chain_list=$(TOP_CHAIN_LIST),SCAN)
	$(call expect_sim_failure,top_reset,tests/cases/top_reset_fault.sed,$(TOP_SIM_NETLIST),\
		top_reset_tb,$(COLGROUP_SIM_NETLIST) $(SIM_SRAM_MODEL) tests/reset/top_reset_tb.sv,,RESET)

# Activity of the final netlists for power, one VCD of each whole run
# No netlist is a prerequisite, since make would start the layout of a missing one, and the simulator fails on a
# missing file instead. The shift bench lies one folder below tests/*/, whose files ECO 1 copies and keys, so
# that adding it starts no layout again.
ACTIVITY_BUILD ?= $(SIM_BUILD)/activity
TOP_BENCH_SOURCES ?= model/eoc_model_pkg.sv $(SIM_SRAM_MODEL) tb/eoc_link_receiver.sv tb/eoc_tb.sv
SHIFT_POWER_SOURCES = $(SIM_SRAM_MODEL) tests/power/shift/top_shift_power_tb.sv

.PHONY: activity-workload activity-bist activity-shift

activity-workload activity-bist: activity-%:
	mkdir -p $(ACTIVITY_BUILD)
	$(call simulate,activity_$*,eoc_tb,$(TOP_SIM_NETLIST) $(COLGROUP_SIM_NETLIST) $(TOP_BENCH_SOURCES),\
		+test=$* +seed=1 +period_ns=12.5 -vcd $(ACTIVITY_BUILD)/$*.vcd)
	grep -q '^BENCH PASS' $(SIM_BUILD)/activity_$*.log

activity-shift:
	mkdir -p $(ACTIVITY_BUILD)
	$(call simulate,activity_shift,top_shift_power_tb,$(TOP_SIM_NETLIST) $(COLGROUP_SIM_NETLIST) \
		$(SHIFT_POWER_SOURCES),-vcd $(ACTIVITY_BUILD)/shift.vcd)
