# TOOLS
# Synthesis is gatesyn, placement and routing laypnr, simulation poppy and equivalence eqcheck.
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# The synthesis script takes: top, file list, SDC, output folder, then NAME=VALUE parameters of the top.
SYNTH_CMD = env SYNTH_THREADS=$(THREADS) $(if $(SYNTH_SDC_DIRS),SYNTH_SDC_DIRS='$(SYNTH_SDC_DIRS)') $(SYNTH_TOOL) tools/synth.tcl

# A layout stage script runs in one session and exits.
PNR_CMD = $(PNR_TOOL) -threads $(THREADS) -no_splash -exit
