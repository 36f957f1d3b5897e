# Top level mcdp_top with four placed copies of mcdp_chan

# RTL files as the design description lists them
DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mcdp_top.json"))["files"]))')
SDC_FILE = constraints/mcdp_top.sdc
CLOCK_PERIOD_PS = 7500
BLACK_BOXES = mcdp_chan
MACRO_VIEWS = $(BUILD_ROOT)/mcdp_chan/mcdp_chan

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

# routing layers and supply
MAX_ROUTING_LAYER = TopMetal2
SUPPLY_PIN_LAYER = TopMetal2
STRAP_PITCH = 75.99
STRAP_WIDTH = 4.0
SUPPLY_TAPS = 5
BUS_WIDTH = 8
TRUNK_WIDTH = 10

# scan: the top's own flops, one chain a clock
SCAN_CHAINS = clk:scan_in[0]:scan_out[0] cfg_clk:scan_in[1]:scan_out[1]
