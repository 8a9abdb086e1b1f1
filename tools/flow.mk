# Tools behind each step of the layout flow (mk/flow.mk)

# Synthesis
SYNTH_RUN = TMPDIR=/tmp gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# Floorplan to final database
PNR_RUN = laypnr -no_init -no_splash -threads $(FLOW_THREADS) -exit

# Options of the layout tool's own: the tree keeps to buffers and to a skew bound, which the tree builder
# otherwise spends on timing. Clock gates are copied into the clusters they drive, because a single gate
# near the root is clocked some 150 ps before its registers and its enable, often straight from a port,
# then misses the gating check.
CTS_TOOL_ARGS = -no_inverters -max_skew $(CTS_MAX_SKEW)
export CTS_TOOL_ARGS

# Setup repair before the detailed routes rebuilds logic unless the level sets SETUP_REPAIR_REBUILDS = 0.
REPAIR_TOOL_ARGS = $(if $(filter 0,$(SETUP_REPAIR_REBUILDS)),-skip_remap)
export REPAIR_TOOL_ARGS

# Hold repair on the global routes fixes violations alone: a margin just under 0 ends the repair's own
# padding of ends that meet hold narrowly, which took some 9,000 delay cells at the top for slacks that
# the tree's repair had already left at its margin.
ROUTE_HOLD_MARGIN = -0.1
export ROUTE_HOLD_MARGIN

# The ECO on the detailed routes changes only the cells of failing paths, moves no others and does not
# place the die again. Its hold repair pads no end that meets the margin: without -hold_missed_only a
# margin of 2 ps padded 1,964 ends of the slice for coupling, with 1,143 buffers.
ECO_TOOL_ARGS = -few_cells -skip_cell_moves -skip_placing_again -hold_missed_only
export ECO_TOOL_ARGS

