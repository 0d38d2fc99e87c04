# Equivalence of the placed eoc_colgroup netlist with its RTL

COLGROUP_NETLIST = $(COLGROUP_BUILD)/place.v
COLGROUP_EQUIV_NETLIST ?= $(COLGROUP_NETLIST)
COLGROUP_EQUIV_BUILD ?= $(COLGROUP_BUILD)/equiv
COLGROUP_EQUIV_BUDGET ?= 600
COLGROUP_EQUIV_FAULT = tests/cases/colgroup_equiv_fault.sed

.PHONY: colgroup-netlist colgroup-equiv colgroup-equiv-selftest

ci: colgroup-equiv

colgroup-netlist: $(COLGROUP_NETLIST)

# Placed netlist, after scan stitching and repair
$(COLGROUP_NETLIST): $(COLGROUP_BUILD)/place.def flow/colgroup/netlist.tcl
	$(PNR_RUN) flow/colgroup/netlist.tcl > $(COLGROUP_BUILD)/netlist.log 2>&1 \
		|| (tail -20 $(COLGROUP_BUILD)/netlist.log; exit 1)

# Functional mode, with scan_out taken off both sides
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the real folder
# with its inputs one level down. Its exit code is kept in status, where the self-test reads it.
colgroup-equiv: $(COLGROUP_EQUIV_NETLIST)
	rm -rf $(COLGROUP_EQUIV_BUILD)
	mkdir -p $(COLGROUP_EQUIV_BUILD)/inputs
	$(SYNTH) ref --top eoc_colgroup --lib $(LIB_SLOW) --remove-port scan_out --threads $(THREADS) \
		$(addprefix -G ,$(COLGROUP_PARAMETERS)) --findings $(COLGROUP_EQUIV_BUILD)/ref.findings \
		-o $(COLGROUP_EQUIV_BUILD)/inputs/ref.v $(COLGROUP_RTL) > $(COLGROUP_EQUIV_BUILD)/ref.log 2>&1 \
		|| (tail -20 $(COLGROUP_EQUIV_BUILD)/ref.log; exit 1)
	python3 tools/equiv/prepare.py --netlist $< --folder $(COLGROUP_EQUIV_BUILD) --top eoc_colgroup \
		--liberty $(LIB_SLOW) --clock clk --constant scan_en=0 --constant test_mode=0 --remove-port scan_out \
		--threads $(THREADS) --budget $(COLGROUP_EQUIV_BUDGET)
	cd "$$(realpath $(COLGROUP_EQUIV_BUILD))" && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
		echo $$? > status; grep -h Verdict eqcheck.out || tail -5 eqcheck.out; exit "$$(cat status)"; }

# Self-test on a copy with one gate inverted, which must end as not equivalent (exit 1), not as no answer
colgroup-equiv-selftest: $(COLGROUP_NETLIST)
	sed -f $(COLGROUP_EQUIV_FAULT) $< > $(COLGROUP_BUILD)/place_fault.v
	! cmp -s $< $(COLGROUP_BUILD)/place_fault.v
	-$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) colgroup-equiv \
		COLGROUP_EQUIV_NETLIST=$(COLGROUP_BUILD)/place_fault.v COLGROUP_EQUIV_BUILD=$(COLGROUP_BUILD)/equiv_fault
	test "$$(cat $(COLGROUP_BUILD)/equiv_fault/status)" = 1
	@echo "colgroup-equiv-selftest: the inverted gate was found"
