# Kit and platform settings shared by both levels

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SC_LIB_SLOW = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SC_LIB_TYP = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SC_LIB_FAST = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
RC_TCL = $(PLATFORM_DIR)/setRC.tcl

# the SRAMs come from the kit, the platform has only the one-port ones
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
SRAM_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
SRAM_LIBS_SLOW = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
SRAM_LIBS_TYP = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
SRAM_LIBS_FAST = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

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

# placement and repair
MIN_ROUTING_LAYER = Metal2
PLACE_DENSITY = 0.60
SETUP_MARGIN = 0.05
MAX_WIRE_LENGTH = 400
