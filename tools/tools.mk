# SYNTHESIS
SYNTH := gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# LAYOUT
PNR := laypnr
PNR_RUN = LAYOUT_TOOL_SETTINGS=tools/layout_tool.tcl $(PNR) -exit
# Warnings that the hand-off read-back expects at the top: axi_clk has no path from clk
# inside the engine, and the chain heads' drain inputs are tied.
PNR_EXPECTED_WARNINGS := STA-1062 STA-3793
# The layout tool's own options for the hold repair of ECO 5's stage: no cell moves, since
# the stage routes again only the nets of new and changed cells, and no padding of ends that
# already meet the hold margin.
PNR_ECO_HOLD_OPTIONS := -skip_cell_moves -hold_missed_only
# The script that gives ECO 5's stage keep_on_layers, the layout tool's way to hold new
# trunk nets to the clock layers.
PNR_NET_ROUTING := tools/net_routing.tcl

# PICTURES
# The layout tool draws no pictures, so OpenROAD renders the placed DEF.
VIEWER := openroad
VIEW_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit
CHECK_RUN = $(VIEWER) -no_init -no_splash -exit
IMAGE_SHRINK = convert -resize 480x -colors 64

# GDS
# KLayout merges the routed DEF with the kit's cell layouts.
STREAM := klayout
STREAM_RUN = $(STREAM) -zz -r

# EQUIVALENCE AND SIMULATION
EQCHECK := eqcheck
SIMULATOR := poppy

# A change of tool version redoes the stages that use it.
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null)
STREAM_VERSION := $(shell $(STREAM) -v 2>/dev/null)

# A missing tool fails the run at once.
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(EQCHECK) $(SIMULATOR); do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# OWN CHECKS
include tools/fourstate.mk tools/scan_shift.mk
