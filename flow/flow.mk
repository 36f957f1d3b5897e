# Stage rules for one level: make -f flow/flow.mk DESIGN=mcdp_chan place

DESIGN ?= mcdp_chan
BUILD_ROOT ?= build
THREADS ?= 8
OPENROAD ?= openroad
YOSYS ?= yosys
KLAYOUT ?= klayout

# RTL and design descriptions; another root (a copy of a commit) may stand in
RTL_ROOT ?= .

include flow/common.mk
include flow/$(DESIGN).mk

BUILD = $(BUILD_ROOT)/$(DESIGN)
ECO_REPAIRED = $(if $(filter 2,$(ECO_ROUNDS)),5_4_eco,5_3_eco)
ECO_LAST = $(if $(filter 1,$(ECO_TIMING)),5_5_eco,$(ECO_REPAIRED))
LOGS = $(BUILD)/logs
REPORTS = $(BUILD)/reports
STAMPS = $(BUILD)/stamps
SDC_FILES = $(SDC_FILE) $(wildcard $(basename $(SDC_FILE))/*.sdc) constraints/port_reference.sdc $(ARRIVAL_TCL)

# The flow's settings. Tools see these and nothing else of the caller's
# environment (flow/scripts/tool_env.sh).
FLOW_EXPORTS = DESIGN BUILD REPORTS THREADS PLATFORM_DIR SRAM_DIR \
  TECH_LEF SC_LEF SC_LIB_SLOW SC_LIB_TYP SC_LIB_FAST RC_TCL PLATFORM_RC SC_GDS LAYER_MAP \
  SRAMS SRAM_LEFS SRAM_LIBS_SLOW SRAM_LIBS_TYP SRAM_LIBS_FAST SRAM_GDS \
  DONT_USE_CELLS TIEHI_CELL TIELO_CELL ABC_SCRIPT ABC_DRIVER ABC_LOAD_FF \
  DESIGN_FILES SDC_FILE CLOCK_PERIOD_PS BLACK_BOXES MACRO_VIEWS MACRO_GDS \
  PLACE_SITE PIN_LAYER_VERTICAL PIN_TABLE_NAME \
  DIE_WIDTH DIE_HEIGHT CORE_MARGIN \
  MACRO_BAND MACRO_GAP MACRO_HALO WQ_PATTERN RB_PATTERN \
  PARTITIONS PARTITION_ORIENTS PARTITION_WEST PARTITION_SOUTH PARTITION_CHANNEL PARTITION_HALO \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER SUPPLY_PIN_LAYER \
  STRAP_PITCH STRAP_WIDTH STRAP_OFFSET STRAP_CHECK MACRO_STRAP_PITCH MACRO_STRAP_WIDTH \
  SUPPLY_TAPS BUS_WIDTH TRUNK_WIDTH \
  PLACE_GROUPS PLACE_ROUTABILITY REGION_DENSITY REGION_SEED SCAN_CHAINS PLACE_DENSITY SETUP_MARGIN MAX_WIRE_LENGTH ELECTRICAL_MARGIN TIE_CLUSTER_SIZE TIE_CLUSTER_SPAN \
  CLOCK_SPINE_STEP DELAY_CHAIN_CELL CTS_EXTRA_ARGS CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE MAX_DISPLACEMENT \
  CTS_SETUP_MARGIN GRT_SETUP_MARGIN ECO_SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT CLOCK_ALIGN CLOCK_ALIGN_CELL \
  LAYER_ADJUSTMENTS ANTENNA_CELL ANTENNA_ITERATIONS ANTENNA_MARGIN EDGE_DIODE_REACH FILL_CELLS \
  ROUTE_ITERATIONS ROUTE_ANTENNA_ROUNDS ECO_REPAIRED ECO_LAST ECO_REPAIR ECO_PORT_SKEW CTS_PORT_SKEW ECO_CLOCK_FANOUT ECO_CLOCK_SLEW ECO_DRIVER_SLEW SIGNAL_TOP_LAYER RCX_RULES GRT_ITERATIONS GRT_CLOCK_NDR GRT_ALLOW_CONGESTION ROUTE_ALLOW_VIOLATIONS \
  PIN_TABLE
export $(FLOW_EXPORTS) FLOW_EXPORTS

# the partition's views, for the top
VIEW_FILES = $(foreach view,$(MACRO_VIEWS),$(view).lef $(view)_slow.lib $(view)_typ.lib $(view)_fast.lib)

.PHONY: synth floorplan global place cts grt route final gds views check run FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_3_pdn.odb
global: $(BUILD)/3_1_global.odb
place: $(BUILD)/3_place.odb $(REPORTS)/timing.txt
cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/$(ECO_LAST).odb
final: $(BUILD)/6_final.odb $(BUILD)/6_final.gds $(REPORTS)/final.txt
gds: $(BUILD)/6_final.gds
views: $(BUILD)/$(DESIGN).lef $(BUILD)/$(DESIGN)_slow.lib $(BUILD)/$(DESIGN)_typ.lib $(BUILD)/$(DESIGN)_fast.lib

# A stage runs again when the checksum of its inputs changes: its
# prerequisites' contents, the environment variables that its scripts read,
# and its command. Dates play no part, since every checkout has new ones.
# Each stage logs to logs/STAGE.log and adds its run time to
# reports/runtime.txt.
define stage
	@mkdir -p $(LOGS) $(REPORTS) $(STAMPS)
	@{ md5sum $(filter-out FORCE,$^); \
	  for name in $$(cat $(filter %.tcl %.sdc %.py,$^) | grep -o 'env([A-Z_]*)\|environment\["[A-Z_]*"\]' | tr -c 'A-Z_\n' ' ' | sed 's/^ *[a-z]* *//; s/ //g' | sort -u); do \
	    echo "$$name=$$(printenv $$name)"; done; \
	  echo '$(subst -threads $(THREADS),,$(2))'; } > $(STAMPS)/$(1).new
	@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1) && test -e $@; then \
	  rm $(STAMPS)/$(1).new; \
	else \
	  echo "[$(DESIGN)] $(1)"; \
	  rm -f $(STAMPS)/$(1); \
	  start=$$(date +%s); \
	  $(2) > $(LOGS)/$(1).log 2>&1 || { tail -n 40 $(LOGS)/$(1).log; rm -f $(STAMPS)/$(1).new; exit 1; }; \
	  mv $(STAMPS)/$(1).new $(STAMPS)/$(1); \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(REPORTS)/runtime.txt; \
	fi
endef

TOOL_ENV = flow/scripts/tool_env.sh
OPENROAD_RUN = $(TOOL_ENV) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_GUI = QT_QPA_PLATFORM=offscreen $(TOOL_ENV) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) -gui
LOAD = flow/scripts/load.tcl $(RC_TCL) $(TOOL_ENV)

# This level's own pin table, taken out of the integration notes, so that an
# edit elsewhere in them reruns nothing. The file keeps its old contents
# (and the stages their stamps) while the table stays the same.
LEVEL_PINS = $(BUILD)/pin_table.rst
PIN_TABLE := $(LEVEL_PINS)

$(LEVEL_PINS): $(PIN_TABLE_SOURCE) FORCE
	@mkdir -p $(BUILD)
	@awk -v title='.. table:: Pins of $(PIN_TABLE_NAME)' '$$0 == title { found = 1 } \
		found { print; if ($$0 ~ /^ *=+( +=+)* *$$/ && ++borders == 3) exit }' $(PIN_TABLE_SOURCE) > $@.new
	@grep -q '^ *=' $@.new || { echo "no table 'Pins of $(PIN_TABLE_NAME)' in $(PIN_TABLE_SOURCE)"; exit 1; }
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# synthesis and placement
$(BUILD)/1_synth.v: $(DESIGN_FILES) flow/scripts/synth.tcl FORCE
	$(call stage,synth,$(TOOL_ENV) $(YOSYS) -c flow/scripts/synth.tcl)

$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.v $(SDC_FILES) $(LEVEL_PINS) $(VIEW_FILES) flow/scripts/floorplan.tcl flow/scripts/pin_table.tcl $(LOAD) FORCE
	$(call stage,floorplan,$(OPENROAD_RUN) flow/scripts/floorplan.tcl)

$(BUILD)/2_2_scan.odb: $(BUILD)/2_1_floorplan.odb flow/scripts/scan_replace.tcl $(LOAD) FORCE
	$(call stage,scan_replace,$(OPENROAD_RUN) flow/scripts/scan_replace.tcl)

$(BUILD)/2_3_pdn.odb: $(BUILD)/2_2_scan.odb $(LEVEL_PINS) flow/scripts/pdn.tcl flow/scripts/pin_table.tcl $(LOAD) FORCE
	$(call stage,pdn,$(OPENROAD_RUN) flow/scripts/pdn.tcl)

$(BUILD)/3_1_global.odb: $(BUILD)/2_3_pdn.odb $(SDC_FILES) flow/scripts/global_place.tcl $(PLACE_SCRIPTS) $(LOAD) FORCE
	$(call stage,global_place,$(OPENROAD_RUN) flow/scripts/global_place.tcl)

$(BUILD)/3_2_stitched.odb: $(BUILD)/3_1_global.odb flow/scripts/scan_stitch.tcl $(LOAD) FORCE
	$(call stage,scan_stitch,$(OPENROAD_RUN) flow/scripts/scan_stitch.tcl)

$(BUILD)/3_place.odb: $(BUILD)/3_2_stitched.odb $(SDC_FILES) flow/scripts/place.tcl flow/scripts/tie_share.tcl $(LOAD) FORCE
	$(call stage,place,$(OPENROAD_RUN) flow/scripts/place.tcl)

$(REPORTS)/timing.txt: $(BUILD)/3_place.odb $(SDC_FILES) flow/scripts/report.tcl $(LOAD) FORCE
	$(call stage,report,$(OPENROAD_GUI) flow/scripts/report.tcl)

# clock tree, then repair against the tree in every mode
$(BUILD)/4_1_cts.odb: $(BUILD)/3_place.odb $(SDC_FILES) flow/scripts/cts.tcl $(CTS_SCRIPTS) $(LOAD) FORCE
	$(call stage,cts,$(OPENROAD_GUI) flow/scripts/cts.tcl)

$(BUILD)/4_2_func.odb: $(BUILD)/4_1_cts.odb $(SDC_FILES) flow/scripts/cts_repair.tcl $(LOAD) FORCE
	$(call stage,cts_repair,MODE=func $(OPENROAD_GUI) flow/scripts/cts_repair.tcl)

$(BUILD)/4_cts.odb: $(BUILD)/4_2_func.odb $(SDC_FILES) flow/scripts/cts_repair.tcl $(LOAD) FORCE
	$(call stage,cts_shift,MODE=shift $(OPENROAD_GUI) flow/scripts/cts_repair.tcl)

# routing
$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb $(SDC_FILES) flow/scripts/global_route.tcl flow/scripts/diodes.tcl $(LOAD) FORCE
	$(call stage,global_route,$(OPENROAD_GUI) flow/scripts/global_route.tcl)

$(BUILD)/5_2_route.odb: $(BUILD)/5_1_grt.odb flow/scripts/detail_route.tcl $(LOAD) FORCE
	$(call stage,detail_route,$(OPENROAD_GUI) flow/scripts/detail_route.tcl)

# repair on the extracted routed database, rerouting what it changed
$(BUILD)/5_2_route_slow.spef: $(BUILD)/5_2_route.odb flow/scripts/extract.tcl $(LOAD) FORCE
	$(call stage,extract,$(OPENROAD_RUN) flow/scripts/extract.tcl)

$(BUILD)/5_3_eco.odb: $(BUILD)/5_2_route.odb $(BUILD)/5_2_route_slow.spef $(SDC_FILES) flow/scripts/eco.tcl flow/scripts/port_skew.tcl flow/scripts/diodes.tcl $(LOAD) FORCE
	$(call stage,eco,$(OPENROAD_RUN) flow/scripts/eco.tcl)

# a second round on the first round's extraction, where the level asks for it
$(BUILD)/5_3_eco_slow.spef: $(BUILD)/5_3_eco.odb flow/scripts/extract.tcl $(LOAD) FORCE
	$(call stage,extract_eco,EXTRACT_STAGE=5_3_eco $(OPENROAD_RUN) flow/scripts/extract.tcl)

$(BUILD)/5_4_eco.odb: $(BUILD)/5_3_eco.odb $(BUILD)/5_3_eco_slow.spef $(SDC_FILES) flow/scripts/eco.tcl flow/scripts/port_skew.tcl flow/scripts/diodes.tcl $(LOAD) FORCE
	$(call stage,eco_2,ECO_ROUND=2 $(OPENROAD_RUN) flow/scripts/eco.tcl)

# the last repair, with the clock tree frozen, where the level asks for it
$(BUILD)/5_4_eco_slow.spef: $(BUILD)/5_4_eco.odb flow/scripts/extract.tcl $(LOAD) FORCE
	$(call stage,extract_eco_2,EXTRACT_STAGE=5_4_eco $(OPENROAD_RUN) flow/scripts/extract.tcl)

$(BUILD)/5_5_eco.odb: $(BUILD)/$(ECO_REPAIRED).odb $(BUILD)/$(ECO_REPAIRED)_slow.spef $(SDC_FILES) flow/scripts/eco_timing.tcl flow/scripts/diodes.tcl $(LOAD) FORCE
	$(call stage,eco_timing,$(OPENROAD_RUN) flow/scripts/eco_timing.tcl)

# fill, the final database and its DEF, then the GDS
$(BUILD)/6_final.odb: $(BUILD)/$(ECO_LAST).odb $(SDC_FILES) flow/scripts/final.tcl $(LOAD) FORCE
	$(call stage,final,$(OPENROAD_GUI) flow/scripts/final.tcl)

$(BUILD)/6_final.spef $(BUILD)/6_final_slow.spef $(BUILD)/6_final_fast.spef: $(BUILD)/6_final.odb

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(MACRO_GDS) flow/scripts/gds.py FORCE
	$(call stage,gds,$(TOOL_ENV) $(KLAYOUT) -b -zz -r flow/scripts/gds.py -rd design=$(DESIGN) -rd build=$(BUILD))

# sign-off's modes and corners on the final database, one session each
$(REPORTS)/final.txt: $(BUILD)/6_final.odb $(SDC_FILES) flow/scripts/final_timing.tcl flow/scripts/port_skew.tcl $(LOAD) FORCE
	$(call stage,final_timing,for mode in $(MODES); do MODE=$$mode $(OPENROAD_RUN) flow/scripts/final_timing.tcl || exit 1; done)
	@cat $(foreach mode,$(MODES),$(REPORTS)/final_$(mode).txt) > $@

# The views come from the routed database, one corner a session, or the
# fast view gets the slow clock-to-output.
$(BUILD)/$(DESIGN)_bare.lef $(BUILD)/$(DESIGN)_slow.lib &: $(BUILD)/6_final.odb $(BUILD)/6_final_slow.spef $(SDC_FILES) flow/scripts/abstract.tcl flow/scripts/view_derate.tcl $(LOAD) FORCE
	$(call stage,abstract_slow,CORNER=slow $(OPENROAD_RUN) flow/scripts/abstract.tcl)

# The abstract with a gate area on each input, so that the top's antenna
# checks and repairs count its wire into the partition's gates
# (flow/scripts/abstract_antenna.py).
$(BUILD)/$(DESIGN).lef: $(BUILD)/$(DESIGN)_bare.lef $(BUILD)/6_final.odb flow/scripts/abstract_antenna.py $(TOOL_ENV) FORCE
	$(call stage,abstract_antenna,$(TOOL_ENV) $(OPENROAD) -no_init -no_splash -exit -python flow/scripts/abstract_antenna.py $(BUILD)/6_final.odb $(BUILD)/$(DESIGN)_bare.lef $@ $(REPORTS)/abstract_antenna.txt)

$(BUILD)/$(DESIGN)_typ.lib: $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(SDC_FILES) flow/scripts/abstract.tcl flow/scripts/view_derate.tcl $(LOAD) FORCE
	$(call stage,abstract_typ,CORNER=typ $(OPENROAD_RUN) flow/scripts/abstract.tcl)

$(BUILD)/$(DESIGN)_fast.lib: $(BUILD)/6_final.odb $(BUILD)/6_final_fast.spef $(SDC_FILES) flow/scripts/abstract.tcl flow/scripts/view_derate.tcl $(LOAD) FORCE
	$(call stage,abstract_fast,CORNER=fast $(OPENROAD_RUN) flow/scripts/abstract.tcl)

# held in CI: unmatched constraints, unconstrained endpoints, macros, supply
check: $(BUILD)/checks.passed

$(BUILD)/checks.passed: $(BUILD)/3_place.odb $(SDC_FILES) flow/scripts/check.tcl $(LOAD) FORCE
	$(call stage,check,$(OPENROAD_RUN) flow/scripts/check.tcl)
	@touch $@

FORCE:

# a script of one's own with the level's settings, outside the stages
run:
	$(OPENROAD_RUN) $(SCRIPT)
