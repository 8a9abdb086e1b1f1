# Tools behind each step of the layout flow (mk/flow.mk)

# Synthesis
SYNTH_RUN = TMPDIR=/tmp gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# Floorplan to final database
PNR_RUN = laypnr -no_init -no_splash -threads $(FLOW_THREADS) -exit
