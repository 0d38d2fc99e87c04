# Project checks of what sign-off does not measure: IR drop over both levels, scan chains, final utilization

CHECKS_BUILD ?= build/checks
SIGNOFF_REPORTS ?= build/signoff
CHECK_COLGROUP_NETLIST ?= $(COLGROUP_BUILD)/final.v
CHECK_TOP_NETLIST ?= $(TOP_BUILD)/final.v

.PHONY: check-ir check-scan-chains check-utilization check-script-faults

# The 3% per rail is shared as 1% in the partition and 2% at the top
check-ir:
	python3 scripts/ir_sum.py --level colgroup $(SIGNOFF_REPORTS)/eoc_colgroup/report.json 1.0 \
		--level top $(SIGNOFF_REPORTS)/eoc_top/report.json 2.0

check-scan-chains: $(CHECK_COLGROUP_NETLIST) $(CHECK_TOP_NETLIST)
	python3 scripts/scan_chains.py --top eoc_colgroup --chains 4 --lef $(CELL_LEF) $(CHECK_COLGROUP_NETLIST)
	python3 scripts/scan_chains.py --top eoc_top --chains 16 --block eoc_colgroup=4 --lef $(CELL_LEF) \
		$(CHECK_TOP_NETLIST) $(CHECK_COLGROUP_NETLIST)

# The 54% sets the partition's height, so it is judged on the placed strip, before the clock tree, hold repair and
# decap add their cells. The final figure is printed for the record.
check-utilization: $(COLGROUP_BUILD)/place.def $(COLGROUP_BUILD)/final.def
	python3 scripts/check_floorplan.py colgroup $< flow/colgroup/settings.tcl --lef $(CELL_LEF)
	python3 scripts/check_floorplan.py colgroup $(COLGROUP_BUILD)/final.def flow/colgroup/settings.tcl --lef $(CELL_LEF) \
		| grep '^utilization'

# Deliberate faults
# Each bad input must make its check fail with the message that names the fault.
define expect_failure
	@mkdir -p $(CHECKS_BUILD)/faults
	@if $(2) > $(CHECKS_BUILD)/faults/$(1).log 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -q '$(3)' $(CHECKS_BUILD)/faults/$(1).log \
		|| { cat $(CHECKS_BUILD)/faults/$(1).log; echo "$(1): the check failed without naming the fault"; exit 1; }
	@echo "$(1): caught ($(3))"
endef

check-script-faults: $(CHECK_COLGROUP_NETLIST)
	$(call expect_failure,ir_sum,python3 scripts/ir_sum.py --level colgroup tests/cases/ir_sum_colgroup_fault.json 1.0 \
		--level top tests/cases/ir_sum_top_fault.json 2.0,top VDD drops 2.400%. over its share of 2.0%)
	$(call expect_failure,ir_sum_rail,python3 scripts/ir_sum.py --level colgroup tests/cases/ir_sum_colgroup_fault.json 1.0,no drop item for VSS)
	@mkdir -p $(CHECKS_BUILD)/faults
	sed -f tests/cases/scan_chains_fault.sed $(CHECK_COLGROUP_NETLIST) > $(CHECKS_BUILD)/faults/scan_chains.v
	! cmp -s $(CHECK_COLGROUP_NETLIST) $(CHECKS_BUILD)/faults/scan_chains.v
	$(call expect_failure,scan_chains,python3 scripts/scan_chains.py --top eoc_colgroup --chains 4 --lef $(CELL_LEF) \
		$(CHECKS_BUILD)/faults/scan_chains.v,ends nowhere at net)
