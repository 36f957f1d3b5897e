# Kit and platform settings shared by both levels

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SC_LIB_SLOW = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SC_LIB_TYP = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SC_LIB_FAST = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
PLATFORM_RC = $(PLATFORM_DIR)/setRC.tcl
RC_TCL = flow/scripts/rc.tcl
RCX_RULES = $(PLATFORM_DIR)/IHP_rcx_patterns.rules
SC_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

# port budgets against the mean clock arrival, sourced by the SDC
ARRIVAL_TCL = /opt/signoff/sdc.tcl

# the SRAMs come from the kit, the platform has only the one-port ones
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
SRAM_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
SRAM_LIBS_SLOW = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
SRAM_LIBS_TYP = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
SRAM_LIBS_FAST = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
SRAM_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)

# synthesis
DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
TIEHI_CELL = sg13g2_tiehi L_HI
TIELO_CELL = sg13g2_tielo L_LO
ABC_SCRIPT = $(FLOW_HOME)/scripts/abc_area.script
ABC_DRIVER = sg13g2_buf_4
ABC_LOAD_FF = 6.0

# floorplan
PLACE_SITE = CoreSite
PIN_LAYER_VERTICAL = Metal2

# placement and repair; a level may place groups of its cells in regions
MIN_ROUTING_LAYER = Metal2
PLACE_DENSITY = 0.60
PLACE_GROUPS =
PLACE_ROUTABILITY = 0
PLACE_SCRIPTS =
REGION_DENSITY = 0.45
REGION_SEED = 1
SETUP_MARGIN = 0.05
MAX_WIRE_LENGTH = 400
# Slew and capacitance are repaired to this share (%) below Liberty's limits,
# since routed wires and antenna diodes load nets beyond the estimates: in
# run R1, SRAM outputs reached 82.6 fF against 64 and diode pins 2.97 ns.
ELECTRICAL_MARGIN = 20
# After global placement a tie serves up to eight neighbouring pins (Liberty's
# fanout limit) inside a square of this side (um); wider squares save few
# ties for much more wire.
TIE_CLUSTER_SIZE = 8
TIE_CLUSTER_SPAN = 30

# clock tree: Liberty's fanout limit of 8 binds clock nets too
CTS_BUFFERS = sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2
CTS_CLUSTER_SIZE = 8
CTS_CLUSTER_DIAMETER = 60
CTS_BUF_DISTANCE = 100
CLOCK_SPINE_STEP =
CTS_EXTRA_ARGS =
# The tree builder makes its balancing delays of its root buffer (buf_16),
# and those above the clock gates switch every cycle: at idle in run T13,
# 476 of them (216 at the top, 65 in each partition) took 11.4 mW of the
# 21.9 mW. cts.tcl rebuilds each chain of them of this cell, with the
# nearest delay at the slow corner. Per stage on T13's chains at the slow
# corner: buf_16 0.103 ns and 18.2 uW, buf_2 0.114 ns and 3.0 uW; the delay
# cells cost less a nanosecond but drove the chains' loads at up to 0.144 ns
# of slew.
DELAY_CHAIN_CELL = sg13g2_buf_2

# Repair after the tree: setup at the slow corner, with a margin for what
# routing takes, and hold at both. The final timing covers every mode. The
# ECO's margin is as wide, because the nets it reroutes come back slower:
# with 0.1 ns, run R4 went from +0.059 ns before the ECO to -0.123 after.
MODES = func mbist shift
CTS_SETUP_MARGIN = 0.3
GRT_SETUP_MARGIN = 0.3
ECO_SETUP_MARGIN = 0.3
HOLD_MARGIN = 0.05
HOLD_BUFFER_PERCENT = 30

# routing: Metal2 and Metal3 kept free for pin access
LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15
ROUTE_ITERATIONS = 64
ROUTE_ANTENNA_ROUNDS = 5
ECO_REPAIR = 1
ECO_ROUNDS = 1
ECO_TIMING = 0
ECO_CLOCK_SLEW =
ECO_DRIVER_SLEW =
ECO_PORT_SKEW =
CTS_PORT_SKEW =
ECO_CLOCK_FANOUT =
GRT_ITERATIONS = 50
GRT_CLOCK_NDR = 1

# An overflow or a router violation stops the flow; a level may let its
# first pass go on to GDS, so that sign-off counts what is left.
GRT_ALLOW_CONGESTION = 0
ROUTE_ALLOW_VIOLATIONS = 0

# antennas and fill; IHP's decap cells break M1.b, so plain fill only
ANTENNA_CELL = sg13g2_antennanp
ANTENNA_ITERATIONS = 5
ANTENNA_MARGIN = 15
# An edge pin keeps a diode of its net that lies this close (um) through
# the repairs. Beside the partition's SRAMs they were legalised up to
# 68 um from their pins.
EDGE_DIODE_REACH = 100
FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
