# Tools of the flow and their fixed options

SYNTH    ?= gatesyn
PNR      ?= laypnr
OPENROAD ?= openroad
SIM      ?= poppy
EQCHECK  ?= eqcheck
THREADS  ?= 4

# synthesis reads its settings from the environment
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# layout steps are OpenROAD scripts
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# The compact top's closing stage and final database take their parasitics from OpenROAD's extraction, which
# reads the coupling that sign-off reads (README.rst, Known differences)
EXTRACT_RUN = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

# The router draws no pictures, so they come from OpenROAD's viewer, off screen, on a DEF
PICTURE_RUN = QT_QPA_PLATFORM=offscreen timeout 600 $(OPENROAD) -gui -no_init -no_splash -threads $(THREADS)
