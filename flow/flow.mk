# Stage rules for one level: make -f flow/flow.mk DESIGN=mcdp_chan place

DESIGN ?= mcdp_chan
BUILD_ROOT ?= build
THREADS ?= 8
OPENROAD ?= openroad
YOSYS ?= yosys

include flow/common.mk
include flow/$(DESIGN).mk

BUILD = $(BUILD_ROOT)/$(DESIGN)
LOGS = $(BUILD)/logs
REPORTS = $(BUILD)/reports
CONFIG = flow/common.mk flow/$(DESIGN).mk
SDC_FILES = $(SDC_FILE) $(wildcard $(basename $(SDC_FILE))/*.sdc)

export DESIGN BUILD REPORTS THREADS PLATFORM_DIR SRAM_DIR
export TECH_LEF SC_LEF SC_LIB_SLOW SC_LIB_TYP SC_LIB_FAST RC_TCL
export SRAMS SRAM_LEFS SRAM_LIBS_SLOW SRAM_LIBS_TYP SRAM_LIBS_FAST
export DONT_USE_CELLS TIEHI_CELL TIELO_CELL ABC_SCRIPT ABC_DRIVER ABC_LOAD_FF
export DESIGN_FILES SDC_FILE CLOCK_PERIOD_PS BLACK_BOXES MACRO_VIEWS
export PLACE_SITE PIN_LAYER_VERTICAL PIN_TABLE PIN_TABLE_NAME
export DIE_WIDTH DIE_HEIGHT CORE_MARGIN
export MACRO_BAND MACRO_GAP MACRO_HALO WQ_PATTERN RB_PATTERN
export PARTITIONS PARTITION_WEST PARTITION_SOUTH PARTITION_CHANNEL PARTITION_HALO
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER SUPPLY_PIN_LAYER
export STRAP_PITCH STRAP_WIDTH STRAP_OFFSET MACRO_STRAP_PITCH MACRO_STRAP_WIDTH
export SUPPLY_TAPS BUS_WIDTH TRUNK_WIDTH
export SCAN_CHAINS PLACE_DENSITY SETUP_MARGIN MAX_WIRE_LENGTH

# the partition's views, for the top
VIEW_FILES = $(foreach view,$(MACRO_VIEWS),$(view).lef $(view)_slow.lib)

.PHONY: synth floorplan global place views check
.DELETE_ON_ERROR:

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_3_pdn.odb
global: $(BUILD)/3_1_global.odb
place: $(BUILD)/3_place.odb $(REPORTS)/timing.txt
views: $(BUILD)/$(DESIGN).lef $(BUILD)/$(DESIGN)_slow.lib $(BUILD)/$(DESIGN)_typ.lib $(BUILD)/$(DESIGN)_fast.lib

# each stage logs to logs/STAGE.log and adds its run time to reports/runtime.txt
define stage
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "[$(DESIGN)] $(1)"
	@start=$$(date +%s); \
	$(2) > $(LOGS)/$(1).log 2>&1 || { tail -n 40 $(LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(REPORTS)/runtime.txt
endef

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

$(BUILD)/1_synth.v: $(DESIGN_FILES) $(CONFIG) flow/scripts/synth.tcl
	@rm -f $(REPORTS)/runtime.txt
	$(call stage,synth,$(YOSYS) -c flow/scripts/synth.tcl)

$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.v $(SDC_FILES) $(PIN_TABLE) $(VIEW_FILES) flow/scripts/floorplan.tcl flow/scripts/load.tcl
	$(call stage,floorplan,$(OPENROAD_RUN) flow/scripts/floorplan.tcl)

$(BUILD)/2_2_scan.odb: $(BUILD)/2_1_floorplan.odb flow/scripts/scan_replace.tcl
	$(call stage,scan_replace,$(OPENROAD_RUN) flow/scripts/scan_replace.tcl)

$(BUILD)/2_3_pdn.odb: $(BUILD)/2_2_scan.odb flow/scripts/pdn.tcl
	$(call stage,pdn,$(OPENROAD_RUN) flow/scripts/pdn.tcl)

$(BUILD)/3_1_global.odb: $(BUILD)/2_3_pdn.odb flow/scripts/global_place.tcl
	$(call stage,global_place,$(OPENROAD_RUN) flow/scripts/global_place.tcl)

$(BUILD)/3_2_stitched.odb: $(BUILD)/3_1_global.odb flow/scripts/scan_stitch.tcl
	$(call stage,scan_stitch,$(OPENROAD_RUN) flow/scripts/scan_stitch.tcl)

$(BUILD)/3_place.odb: $(BUILD)/3_2_stitched.odb flow/scripts/place.tcl
	$(call stage,place,$(OPENROAD_RUN) flow/scripts/place.tcl)

$(REPORTS)/timing.txt: $(BUILD)/3_place.odb flow/scripts/report.tcl
	$(call stage,report,QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) -gui flow/scripts/report.tcl)

# one corner a session, or the fast view gets the slow clock-to-output
$(BUILD)/$(DESIGN).lef $(BUILD)/$(DESIGN)_slow.lib: $(BUILD)/3_place.odb flow/scripts/abstract.tcl
	$(call stage,abstract_slow,CORNER=slow $(OPENROAD_RUN) flow/scripts/abstract.tcl)

$(BUILD)/$(DESIGN)_typ.lib: $(BUILD)/3_place.odb flow/scripts/abstract.tcl
	$(call stage,abstract_typ,CORNER=typ $(OPENROAD_RUN) flow/scripts/abstract.tcl)

$(BUILD)/$(DESIGN)_fast.lib: $(BUILD)/3_place.odb flow/scripts/abstract.tcl
	$(call stage,abstract_fast,CORNER=fast $(OPENROAD_RUN) flow/scripts/abstract.tcl)

# held in CI: unmatched constraints, unconstrained endpoints, macros, supply
check: $(BUILD)/checks.passed

$(BUILD)/checks.passed: $(BUILD)/3_place.odb $(SDC_FILES) flow/scripts/check.tcl
	$(call stage,check,$(OPENROAD_RUN) flow/scripts/check.tcl)
	@touch $@
