# Partition mcdp_chan, hardened once and placed four times at the top

# RTL files as the design description lists them
DESIGN_FILES = $(addprefix $(RTL_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(RTL_ROOT)/designs/mcdp_chan.json"))["files"]))'))
SDC_FILE = constraints/mcdp_chan.sdc
CLOCK_PERIOD_PS = 7500
BLACK_BOXES =
MACRO_VIEWS =
MACRO_GDS =

# floorplan
DIE_WIDTH = 1266.24
DIE_HEIGHT = 1282.68
CORE_MARGIN = 2.4
UTILIZATION = 52
UTILIZATION_TOLERANCE = 1
PIN_TABLE_SOURCE = doc/integration.rst
PIN_TABLE_NAME = mcdp_chan

# macro column against the west edge, from the north
MACRO_BAND = 90
MACRO_GAP = 10
MACRO_HALO = 10
WQ_PATTERN = *wq*
RB_PATTERN = *rb*

# clock tree: the partition's own, with its root gate
CLOCK_ALIGN =
CTS_SCRIPTS =
MAX_DISPLACEMENT =

# routing layers and supply; signals stop at SIGNAL_TOP_LAYER
SIGNAL_TOP_LAYER = TopMetal1
MAX_ROUTING_LAYER = TopMetal1
SUPPLY_PIN_LAYER = TopMetal1
STRAP_PITCH = 72.56
STRAP_WIDTH = 4.0
STRAP_OFFSET = 13.96
MACRO_STRAP_PITCH = 10.0
MACRO_STRAP_WIDTH = 2.0

# scan: two chains on clk, through the ports declared in the RTL
SCAN_CHAINS = clk:scan_in[0]:scan_out[0] clk:scan_in[1]:scan_out[1]

# The ECO repairs setup by sizing alone, and a gate without a larger size
# keeps its long wire: in run R12, sg13g2_nand3_1 _17901_ drove 150 um to
# its one load at 1.17 ns of slew (0.96 ns of delay) on the worst path,
# u_dfi.u_return.head[0] to u_merge.copy_checks[60] at -0.242 ns. A gate
# over 0.8 ns of output slew on a path within the ECO's margin gets a
# buffer beside it, as at the top.
ECO_DRIVER_SLEW = 0.3 0.8

# A second round repairs on the first round's extraction, as at the top.
# Run R20's one round read +0.117 ns on its estimates for the nets it
# changed, and the final extraction -0.165 ns (cfg_ref_en into
# u_dfi.gate_enable, whose next state now also takes the reset) and
# -0.082 ns (u_dfi.u_return.ret_data[7] into u_merge.stage_fix[0]).
ECO_ROUNDS = 2
