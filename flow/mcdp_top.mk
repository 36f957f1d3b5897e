# Top level mcdp_top with four placed copies of mcdp_chan

# RTL files as the design description lists them
DESIGN_FILES = $(addprefix $(RTL_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(RTL_ROOT)/designs/mcdp_top.json"))["files"]))'))
SDC_FILE = constraints/mcdp_top.sdc
CLOCK_PERIOD_PS = 7500
BLACK_BOXES = mcdp_chan
MACRO_VIEWS = $(BUILD_ROOT)/mcdp_chan/mcdp_chan
MACRO_GDS = $(BUILD_ROOT)/mcdp_chan/6_final.gds

# floorplan
DIE_WIDTH = 4883.04
DIE_HEIGHT = 1627.68
CORE_MARGIN = 10
PIN_TABLE = doc/integration.rst
PIN_TABLE_NAME = mcdp_top
PARTITIONS = u_chan0 u_chan1 u_chan2 u_chan3
PARTITION_WEST = 30.24
PARTITION_SOUTH = 315
PARTITION_CHANNEL = 39.84
PARTITION_HALO = 5

# clock tree: cfg_clk follows clk's latency at the register bridge, and
# buffers no larger than buf_8 keep the corridor's centre from filling up
CTS_BUFFERS = sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2
CLOCK_ALIGN = cfg_clk clk u_ctrl.u_bridge.*
CLOCK_ALIGN_CELL = sg13g2_buf_8
MAX_DISPLACEMENT = 600 600
CTS_SCRIPTS = flow/scripts/clock_align.tcl

# routing layers and supply; signals stop at SIGNAL_TOP_LAYER. The
# corridor is a wiring channel whose horizontal layers run out first: after
# one pass the partition's adjustments left 23,400 edges over, adjustments
# of 0.5, 0.2, 0.15 and 0.1 left 4,481 (2,774 on Metal3, 1,408 on Metal5),
# and these 851.
LAYER_ADJUSTMENTS = Metal2 0.35 Metal3 0.05 Metal4 0.1 Metal5 0.0 TopMetal1 0.05

# At global route the top's misses are clock-gate enables that repair can't
# reach: setup repair there made no step in 10 minutes on 520 endpoints, so
# it runs with a margin far below any slack, and hold repair alone acts.
GRT_SETUP_MARGIN = -10

# The ECO after routing would repair hold and slew only, for the same reason.
ECO_SETUP_MARGIN = -10

# The corridor is short of horizontal tracks, and the router's rounds stall
# there: run T3 went from 63,312 violations to 35,120, 33,419, 16,695 and
# 13,469 at 8 to 13 minutes a round. The first pass ends the router after
# its round 4 (the fifth), skips the antenna rounds and the ECO (each would
# rerun the router over those violations), and leaves what remains to
# sign-off.
ROUTE_ITERATIONS = 4
ROUTE_ANTENNA_ROUNDS = 0
ECO_REPAIR = 0

# The first pass goes on to GDS with whatever overflow and router
# violations remain. Each overflow round that frees a clock net's
# non-default rule starts the count again, so the rounds are fewer here.
GRT_ITERATIONS = 15
GRT_CLOCK_NDR = 0
GRT_ALLOW_CONGESTION = 1
ROUTE_ALLOW_VIOLATIONS = 1
SIGNAL_TOP_LAYER = TopMetal1
MAX_ROUTING_LAYER = TopMetal2
SUPPLY_PIN_LAYER = TopMetal2
STRAP_PITCH = 75.99
STRAP_WIDTH = 4.0
SUPPLY_TAPS = 5
BUS_WIDTH = 8
TRUNK_WIDTH = 10

# scan: the top's own flops, one chain a clock
SCAN_CHAINS = clk:scan_in[0]:scan_out[0] cfg_clk:scan_in[1]:scan_out[1]
