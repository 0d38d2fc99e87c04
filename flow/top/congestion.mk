# eoc_top congestion maps of the global route, whole die and the SRAM row with the central block

TOP_BUILD ?= build/top
CONGESTION_INPUTS = flow/top/congestion.tcl flow/top/settings.tcl

.PHONY: top-congestion
top-congestion: $(TOP_BUILD)/global_route_congestion.png $(TOP_BUILD)/global_route_congestion_centre.png

$(TOP_BUILD)/global_route_congestion.png: $(TOP_BUILD)/global_route.def $(CONGESTION_INPUTS)
	PICTURE_DEF=$< PICTURE_PNG=$@ $(PICTURE_RUN) flow/top/congestion.tcl > $(TOP_BUILD)/congestion.log 2>&1 \
		&& test -s $@ || (tail -20 $(TOP_BUILD)/congestion.log; exit 1)

$(TOP_BUILD)/global_route_congestion_centre.png: $(TOP_BUILD)/global_route.def $(CONGESTION_INPUTS)
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_AREA="5300 0 8780 651" $(PICTURE_RUN) flow/top/congestion.tcl \
		> $(TOP_BUILD)/congestion_centre.log 2>&1 && test -s $@ || (tail -20 $(TOP_BUILD)/congestion_centre.log; exit 1)
