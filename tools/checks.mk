# Flat timing, SRAM slack and clock skew in the router's timer, and their deliberate faults

FLAT_CORNERS = ss_100C_1v60 ff_n40C_1v95
FLAT_INSTANCES = u_colgroup_0 u_colgroup_1 u_colgroup_2 u_colgroup_3
FLAT_OUT = $(CHECKS_BUILD)/flat
FLAT_COLGROUP_NETLIST ?= $(COLGROUP_BUILD)/final.v
FLAT_COLGROUP_SPEF_ss_100C_1v60 ?= $(COLGROUP_BUILD)/final_slow.spef
FLAT_COLGROUP_SPEF_ff_n40C_1v95 ?= $(COLGROUP_BUILD)/final_fast.spef

# FLAT_TOP_STAGE=place times the placed top on placement estimates until the routed top exists
FLAT_TOP_STAGE ?= final
ifeq ($(FLAT_TOP_STAGE),place)
FLAT_TOP_NETLIST = $(CHECKS_BUILD)/top_place.v
FLAT_TOP_SPEF_ss_100C_1v60 = $(CHECKS_BUILD)/top_place.spef
FLAT_TOP_SPEF_ff_n40C_1v95 = $(CHECKS_BUILD)/top_place.spef
else
FLAT_TOP_NETLIST ?= $(TOP_BUILD)/final.v
FLAT_TOP_SPEF_ss_100C_1v60 ?= $(TOP_BUILD)/final_slow.spef
FLAT_TOP_SPEF_ff_n40C_1v95 ?= $(TOP_BUILD)/final_fast.spef
endif

export CHECKS_BUILD

# Constraints of mode $(1): the top's source SDC, or with FLAT_SDC_DIR set, the plain SDC of the mode that the
# hand-off's writer resolved on the top's own layout, whose port delays count from the top's registers alone
flat_sdc = $(if $(FLAT_SDC_DIR),$(FLAT_SDC_DIR)/eoc_top_$(1).sdc,$(TOP_SDC))
FLAT_SDC_FILES = $(if $(FLAT_SDC_DIR),$(foreach mode,$(TOP_MODES) capture,$(call flat_sdc,$(mode))))

# Session settings for corner $(1) and mode $(2)
flat_session = FLAT_CORNER=$(1) SIGNOFF_MODE=$(2) FLAT_DESIGN=eoc_top FLAT_OUT=$(FLAT_OUT) FLAT_SDC=$(call flat_sdc,$(2)) \
	FLAT_NETLISTS="$(FLAT_TOP_NETLIST) $(FLAT_COLGROUP_NETLIST)" FLAT_SPEF=$(FLAT_TOP_SPEF_$(1)) \
	FLAT_BLOCK_SPEF=$(FLAT_COLGROUP_SPEF_$(1)) FLAT_BLOCK_INSTANCES="$(FLAT_INSTANCES)"

# Runs a script, keeps its log and shows its figures and verdict
flat_run = $(PNR_RUN) -log $(2) $(1) > /dev/null 2>&1; status=$$?; \
	grep -E '^(FIGURE|PASS|FAIL|boundary|worst)' $(2) || tail -5 $(2); exit $$status

FLAT_RUNS = $(foreach mode,$(TOP_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)-$(corner)))

.PHONY: check-flat-timing check-sram-slack check-skew check-flat-faults check-sram-slack-faults \
	$(addprefix check-sram-slack-,func bist) $(addprefix flat-timing-,$(FLAT_RUNS)) \
	$(addprefix check-skew-,$(FLAT_CORNERS))

check-flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%: $(FLAT_TOP_NETLIST) $(FLAT_COLGROUP_NETLIST) $(FLAT_SDC_FILES)
	mkdir -p $(FLAT_OUT)
	$(call flat_session,$(word 2,$(subst -, ,$*)),$(word 1,$(subst -, ,$*))) \
		$(call flat_run,scripts/flat_timing.tcl,$(FLAT_OUT)/timing_$*.log)

# In func the buffer controllers' paths into both ports, in bist the BIST engine's
SRAM_SLACK_MODES = func bist

check-sram-slack: $(addprefix check-sram-slack-,$(SRAM_SLACK_MODES))

$(addprefix check-sram-slack-,$(SRAM_SLACK_MODES)): check-sram-slack-%: $(FLAT_TOP_NETLIST) $(FLAT_COLGROUP_NETLIST) \
		$(FLAT_SDC_FILES)
	mkdir -p $(FLAT_OUT)
	$(call flat_session,ss_100C_1v60,$*) $(call flat_run,scripts/sram_slack.tcl,$(FLAT_OUT)/sram_slack_$*.log)

check-skew: $(addprefix check-skew-,$(FLAT_CORNERS))

$(addprefix check-skew-,$(FLAT_CORNERS)): check-skew-%: $(FLAT_TOP_NETLIST) $(FLAT_COLGROUP_NETLIST) $(FLAT_SDC_FILES)
	mkdir -p $(FLAT_OUT)
	$(call flat_session,$*,func) $(call flat_run,scripts/clock_skew.tcl,$(FLAT_OUT)/skew_$*.log)

# Placed top for a flat run before routing
$(CHECKS_BUILD)/top_place.v $(CHECKS_BUILD)/top_place.spef &: $(TOP_BUILD)/place.def scripts/placed_parasitics.tcl
	mkdir -p $(CHECKS_BUILD)
	$(PNR_RUN) -log $(CHECKS_BUILD)/placed_parasitics.log scripts/placed_parasitics.tcl > /dev/null \
		|| (tail -20 $(CHECKS_BUILD)/placed_parasitics.log; exit 1)

# Deliberate faults
# The flat timing fault runs on the partition alone, so it needs no top. The SRAM and skew faults edit the top's
# inputs and run on whichever top FLAT_TOP_STAGE names.
FAULTS = $(CHECKS_BUILD)/faults

check-flat-faults: $(FLAT_TOP_NETLIST) $(FLAT_COLGROUP_NETLIST)
	mkdir -p $(FAULTS)
	sed -f tests/cases/flat_timing_fault.sed $(FLAT_COLGROUP_SPEF_ss_100C_1v60) > $(FAULTS)/colgroup_slow.spef
	! cmp -s $(FLAT_COLGROUP_SPEF_ss_100C_1v60) $(FAULTS)/colgroup_slow.spef
	$(call expect_failure,flat_timing,env FLAT_CORNER=ss_100C_1v60 SIGNOFF_MODE=func FLAT_DESIGN=eoc_colgroup \
		FLAT_OUT=$(FAULTS)/flat FLAT_SDC=$(COLGROUP_SDC) FLAT_NETLISTS=$(FLAT_COLGROUP_NETLIST) \
		FLAT_SPEF=$(FAULTS)/colgroup_slow.spef $(PNR_RUN) scripts/flat_timing.tcl,FAIL flat timing func_ss_100C_1v60)
	sed -f tests/cases/sram_slack_fault.sed $(SRAM_LIB) > $(FAULTS)/sram.lib
	! cmp -s $(SRAM_LIB) $(FAULTS)/sram.lib
	$(call expect_failure,sram_slack,env $(call flat_session,ss_100C_1v60,func) SRAM_LIB=$(FAULTS)/sram.lib \
		FLAT_OUT=$(FAULTS)/flat $(PNR_RUN) scripts/sram_slack.tcl,SRAM 0 write side)
	awk -f tests/cases/clock_skew_fault.awk $(FLAT_TOP_NETLIST) $(FLAT_TOP_NETLIST) > $(FAULTS)/top_skew.v
	! cmp -s $(FLAT_TOP_NETLIST) $(FAULTS)/top_skew.v
	$(call expect_failure,clock_skew,env $(call flat_session,ss_100C_1v60,func) \
		FLAT_NETLISTS="$(FAULTS)/top_skew.v $(FLAT_COLGROUP_NETLIST)" FLAT_OUT=$(FAULTS)/flat \
		$(PNR_RUN) scripts/clock_skew.tcl,SRAM 0 capture clock)

# The SRAM slack check on views that ask 13 ns of setup: at the write side in func, and at the read port's address
# and chip select in func and in bist, where the BIST engine drives them
check-sram-slack-faults: $(FLAT_TOP_NETLIST) $(FLAT_COLGROUP_NETLIST) $(FLAT_SDC_FILES)
	mkdir -p $(FAULTS)
	sed -f tests/cases/sram_slack_fault.sed $(SRAM_LIB) > $(FAULTS)/sram.lib
	! cmp -s $(SRAM_LIB) $(FAULTS)/sram.lib
	sed -f tests/cases/sram_read_address_fault.sed $(SRAM_LIB) > $(FAULTS)/sram_read_address.lib
	! cmp -s $(SRAM_LIB) $(FAULTS)/sram_read_address.lib
	$(call expect_failure,sram_slack_write,env $(call flat_session,ss_100C_1v60,func) SRAM_LIB=$(FAULTS)/sram.lib \
		FLAT_OUT=$(FAULTS)/flat $(PNR_RUN) scripts/sram_slack.tcl,SRAM 0 write side)
	$(call expect_failure,sram_slack_read_address,env $(call flat_session,ss_100C_1v60,func) \
		SRAM_LIB=$(FAULTS)/sram_read_address.lib FLAT_OUT=$(FAULTS)/flat \
		$(PNR_RUN) scripts/sram_slack.tcl,SRAM 0 read address)
	$(call expect_failure,sram_slack_bist,env $(call flat_session,ss_100C_1v60,bist) \
		SRAM_LIB=$(FAULTS)/sram_read_address.lib FLAT_OUT=$(FAULTS)/flat \
		$(PNR_RUN) scripts/sram_slack.tcl,SRAM 0 bist read address)
