# Top level mcdp_top with four placed copies of mcdp_chan

# RTL files as the design description lists them
DESIGN_FILES = $(addprefix $(RTL_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(RTL_ROOT)/designs/mcdp_top.json"))["files"]))'))
SDC_FILE = constraints/mcdp_top.sdc
CLOCK_PERIOD_PS = 7500
BLACK_BOXES = mcdp_chan
MACRO_VIEWS = $(BUILD_ROOT)/mcdp_chan/mcdp_chan
MACRO_GDS = $(BUILD_ROOT)/mcdp_chan/6_final.gds

# floorplan
DIE_WIDTH = 5244.96
DIE_HEIGHT = 1748.32
CORE_MARGIN = 10
PIN_TABLE_SOURCE = doc/integration.rst
PIN_TABLE_NAME = mcdp_top
PARTITIONS = u_chan0 u_chan1 u_chan2 u_chan3
# R0 or MY each; a mirrored partition needs its straps symmetric about its
# middle to meet the top's grid
PARTITION_ORIENTS = R0 R0 R0 R0
PARTITION_WEST = 30.24
PARTITION_SOUTH = 435.64
PARTITION_CHANNEL = 39.84
PARTITION_HALO = 5

# Groups of the top's logic, each with its columns of the corridor: the shared units at the
# middle of the axi_ pins, each channel's port logic beside them on the
# side of its partition. Unnamed logic follows its loads.
PLACE_SCRIPTS = flow/scripts/regions.tcl
PLACE_GROUPS = shared=u_axi_write.*,u_axi_read.*,u_bresp.*,u_read_order.*,u_ctrl.*,g_err*,err_*,dcmd_ack*,bist_*,idle*,init_complete_q* \
	port0=g_port?0?.* port1=g_port?1?.* port2=g_port?2?.* port3=g_port?3?.*
# The groups' columns hold the cells that global placement pulls out of the
# corridor. Seeding the groups in them (REGION_SEED = 1) cost 11,000 more
# buffers and overflowed global routing in runs T7 and T8, so global
# placement starts from its own initial placement.
REGION_SEED = 0
# Placed for wire length alone, the corridor's logic gathered under the
# middle two partitions and global routing overflowed at the error log
# (44 edges in run T9, 28 in T11 at a density of 0.5). Routability-driven
# placement spreads it, and T12 routed globally without overflow.
PLACE_ROUTABILITY = 1

# Clock tree. The tree builder sees the top's registers only, with buf_16
# and a buffer every 200 um. The partitions' clock pins hang on a spine of
# their own, a buffer every 250 um from the clock port, and clock_align.tcl
# then delays the top's tree at its root until its port registers see the
# partitions' flops (pin plus the view's insertion), and cfg_clk to clk's
# arrival at the register bridge. With the partitions as sinks of the tree,
# run T5 had 549 balancing buffers above the gates (4.20 to 5.11 ns at the
# registers); on the spine 357 remain (3.37 to 4.34 ns). Without any
# balancing (-no_insertion_delay) none remained, but the registers spread
# over 3.50 to 5.79 ns and run T6 missed hold by 0.488 ns after repair at
# global route, so the tree keeps its balancing.
CTS_BUFFERS = sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2
CTS_BUF_DISTANCE = 200
CLOCK_SPINE_STEP = 250
CLOCK_ALIGN = cfg_clk clk u_ctrl.u_bridge.*
CLOCK_ALIGN_CELL = sg13g2_buf_8
MAX_DISPLACEMENT = 600 600
CTS_SCRIPTS = flow/scripts/clock_align.tcl flow/scripts/port_skew.tcl

# Routing: the partition's layer adjustments (common.mk) stand here too.
# With Metal3 held back by 0.05 and Metal5 by nothing, runs T3 and T4
# reported no overflow at global route and then left over 11,000 router
# violations in the corridor, while the partition, routed with these
# adjustments, converges without one (runs R1 to R6). Setup is repaired at
# every stage with the common margins, the router runs to convergence with
# its antenna rounds and the ECO, and an overflow or a router violation
# stops the flow. The clock nets keep no non-default rule: each overflow
# round that frees one starts global routing's count again.
GRT_CLOCK_NDR = 0
# Antennas are left to the router's rounds and the last repair. In run T32
# the global router's antenna repair put 76 jumpers and 107 diodes into the
# corridor's crowded centre, and its own reroute then stopped on two gcells
# over capacity (GRT-0232). Let through, or cut to one round, it left a
# response net of u_chan3 detoured by millimetres (setup -3.1 ns).
ANTENNA_ITERATIONS = 0
SIGNAL_TOP_LAYER = TopMetal1
MAX_ROUTING_LAYER = TopMetal2
SUPPLY_PIN_LAYER = TopMetal2
# A partition's TopMetal1 supply pins must each meet a top strap, or the
# grid stage stops. A trial floorplan whose partition straps are not yet
# moved may turn the stop off (0), leaving those pins unconnected.
STRAP_CHECK = 1
STRAP_PITCH = 72.56
STRAP_WIDTH = 4.0
SUPPLY_TAPS = 5
BUS_WIDTH = 8
TRUNK_WIDTH = 10

# scan: the top's own flops, one chain a clock
SCAN_CHAINS = clk:scan_in[0]:scan_out[0] cfg_clk:scan_in[1]:scan_out[1]

# The ECO on the routed top: clock sinks over 0.16 ns at the slow corner
# get their leaf nets split every 250 um, before the repair and again after
# it, and a gate over 0.8 ns of output slew on a path within 0.15 ns of the
# limit gets a buffer beside it. With 0.18 ns, run T13's sign-off read three
# sinks at 0.208 ns slow and 0.169 ns typical (limit 150 ps at typical): a
# ratio of 1.23, so that the limit is about 0.184 ns at the slow corner, and
# the ECO's rerouting took those sinks past it. Sign-off read axi_rready to
# the read ordering's output gate 0.127 ns worse than the flow's ECO did
# (the port reference, constraints/port_reference.sdc).
ECO_CLOCK_SLEW = 0.16 250
ECO_DRIVER_SLEW = 0.15 0.8
# Liberty's fanout limit of 8 holds on clock nets; the ECO splits any clock
# net over it (flow/scripts/eco.tcl, split_clock_fanout_eco).
ECO_CLOCK_FANOUT = 8
# Port registers that the clock reaches more than 0.40 ns before its mean
# (flow/scripts/port_skew.tcl; sign-off's limit is 0.5 ns) get a delay
# cell in front of the clock pin for each 0.10 ns beyond 0.25 ns. In run
# T19 the head of scan chain 0, g_port[0].u_req.req_addr[21], sat 0.512 ns
# before the mean at the slow corner, among the early width-converter
# registers of g_port[0].
ECO_PORT_SKEW = 0.40 0.25 0.10
# After the tree, port registers more than 0.30 ns from the mean (placement
# estimates) are brought back: a late one loses the tree builder's
# balancing delays ahead of it, as long as no port register behind them
# falls below -0.30 ns and no partition is behind them; an early one gets
# delay cells to -0.15 ns. Run T20's routed database before this had 253
# port registers 0.60 to 0.78 ns late (u_axi_read.u_ar_skid behind two
# balancing delays ahead of its output gate, and u_read_order's AXI R
# registers); on its tree, five delays taken out brought them from
# +0.543 ns to +0.259 ns.
CTS_PORT_SKEW = 0.30 0.15 0.10
# A second round repairs on the first round's extraction. Run T16's ECO read
# its worst path (the register file's read data, 14.8 ns of cfg_clk's 15 ns
# along the corridor) at +0.138 ns, and the final extraction at -0.379 ns.
ECO_ROUNDS = 2
# Then hold and setup are repaired once more on the second round's
# extraction, with every clock net and clock sink left in place
# (flow/scripts/eco_timing.tcl).
ECO_TIMING = 1
