# Views of one level for chip integration: make -f scripts/handoff.mk LEVEL=mcdp_chan

LEVEL ?= mcdp_chan
BUILD_ROOT ?= build
HANDOFF_ROOT ?= $(BUILD_ROOT)/handoff
SIGNOFF_REPORTS ?= $(BUILD_ROOT)/signoff
RTL_ROOT ?= .
OPENROAD ?= openroad
PYTHON_EXE ?= python3

include flow/common.mk

# The top's views come from the routed top. TOP_SOURCE names another build
# folder of the top, such as a functional ECO's, whose views keep the top's
# name.
TOP_SOURCE ?= mcdp_top
SOURCE = $(if $(filter mcdp_top,$(LEVEL)),$(TOP_SOURCE),$(LEVEL))
FINAL = $(BUILD_ROOT)/$(SOURCE)
OUT = $(HANDOFF_ROOT)/$(LEVEL)
READBACK = $(HANDOFF_ROOT)/readback/$(LEVEL)
STAGE = $(HANDOFF_ROOT)/stage/$(LEVEL)
CORNERS = slow typ fast
SDC_SOURCES = constraints/$(LEVEL).sdc $(wildcard constraints/$(LEVEL)/*.sdc) $(ARRIVAL_TCL)

# one thread a session; make -j sets how many run at once
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads 1
STA = sta -no_init -no_splash -exit

# The handoff reads what the flow left and never builds it: a missing file
# stops here rather than in a flow stage.
FINAL_FILES = $(addprefix $(FINAL)/,6_final.odb 6_final.gds 6_final.spef 6_final_slow.spef 6_final_fast.spef)
ifeq ($(LEVEL),mcdp_chan)
FINAL_FILES += $(FINAL)/mcdp_chan.lef $(foreach corner,$(CORNERS),$(FINAL)/mcdp_chan_$(corner).lib)
endif
MISSING = $(filter-out $(wildcard $(FINAL_FILES)),$(FINAL_FILES))
ifneq ($(MISSING),)
$(error $(LEVEL): missing $(MISSING); the handoff reads the final databases and views, which make signoff builds first)
endif

# the partition's views for the top's own abstract and timing
ifeq ($(LEVEL),mcdp_top)
PARTITION_VIEWS = $(HANDOFF_ROOT)/mcdp_chan/mcdp_chan
PARTITION_LIBS = $(foreach corner,$(CORNERS),$(PARTITION_VIEWS)_$(corner).lib)
endif
MACRO_VIEWS = $(PARTITION_VIEWS)
SDC_FILE = constraints/$(LEVEL).sdc
export SC_LIB_SLOW SC_LIB_TYP SC_LIB_FAST SRAM_LIBS_SLOW SRAM_LIBS_TYP SRAM_LIBS_FAST MACRO_VIEWS SDC_FILE

GDS = $(OUT)/$(LEVEL).gds
LEF = $(OUT)/$(LEVEL).lef
LIBS = $(foreach corner,$(CORNERS),$(OUT)/$(LEVEL)_$(corner).lib)
NETLIST = $(OUT)/$(LEVEL).v
SUPPLY_NETLIST = $(OUT)/$(LEVEL).pg.v
SPEFS = $(foreach corner,$(CORNERS),$(OUT)/$(LEVEL)_$(corner).spef)
SDCS = $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(OUT)/$(LEVEL)_$(mode)_$(corner).sdc))
VIEWS = $(GDS) $(LEF) $(LIBS) $(NETLIST) $(SUPPLY_NETLIST) $(SPEFS) $(SDCS)

TIMING_RUNS = $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(mode)_$(corner)))
READBACK_FILES = $(READBACK)/layout.txt $(READBACK)/netlist.txt $(READBACK)/netlist_supply.txt \
	$(foreach corner,$(CORNERS),$(READBACK)/liberty_$(corner).txt) $(foreach run,$(TIMING_RUNS),$(READBACK)/timing_$(run).txt)

.PHONY: views readback cases
.DELETE_ON_ERROR:

views: $(VIEWS)

# copies of what the flow wrote
$(GDS): $(FINAL)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(OUT)/$(LEVEL)_typ.spef: $(FINAL)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

$(OUT)/$(LEVEL)_%.spef: $(FINAL)/6_final_%.spef
	@mkdir -p $(@D)
	cp $< $@

# both netlists from the final database
$(NETLIST) $(SUPPLY_NETLIST) &: $(FINAL)/6_final.odb scripts/handoff_netlist.tcl
	@mkdir -p $(@D) $(READBACK)
	DATABASE=$< NETLIST=$(NETLIST) SUPPLY_NETLIST=$(SUPPLY_NETLIST) $(OPENROAD_RUN) scripts/handoff_netlist.tcl \
		> $(READBACK)/write_netlists.log 2>&1 || { tail -20 $(READBACK)/write_netlists.log; exit 1; }

# The partition's abstract and timing views are the flow's own. The top's are
# written by the flow's abstract script, one corner a session, in a folder
# that links the final database and parasitics.
ifeq ($(LEVEL),mcdp_chan)
$(LEF): $(FINAL)/mcdp_chan.lef
	@mkdir -p $(@D)
	cp $< $@

$(OUT)/$(LEVEL)_%.lib: $(FINAL)/$(LEVEL)_%.lib
	@mkdir -p $(@D)
	cp $< $@
else
STAGE_LINKS = $(addprefix $(STAGE)/,6_final.odb 6_final.spef 6_final_slow.spef 6_final_fast.spef)

$(STAGE_LINKS): $(STAGE)/%: $(FINAL)/%
	@mkdir -p $(@D)
	ln -sf $(abspath $<) $@

define abstract
	@mkdir -p $(@D) $(READBACK)
	CORNER=$(1) DESIGN=$(LEVEL) BUILD=$(STAGE) REPORTS=$(READBACK) $(OPENROAD_RUN) flow/scripts/abstract.tcl \
		> $(READBACK)/abstract_$(1).log 2>&1 || { tail -20 $(READBACK)/abstract_$(1).log; exit 1; }
endef

$(LEF) $(OUT)/$(LEVEL)_slow.lib &: $(STAGE_LINKS) $(PARTITION_LIBS) $(SDC_SOURCES) flow/scripts/abstract.tcl flow/scripts/abstract_antenna.py flow/scripts/view_derate.tcl flow/scripts/load.tcl
	$(call abstract,slow)
	$(OPENROAD) -no_init -no_splash -exit -python flow/scripts/abstract_antenna.py $(STAGE)/6_final.odb $(STAGE)/$(LEVEL)_bare.lef \
		$(STAGE)/$(LEVEL).lef $(READBACK)/abstract_antenna.txt > $(READBACK)/abstract_antenna.log 2>&1 || { cat $(READBACK)/abstract_antenna.log; exit 1; }
	cp $(STAGE)/$(LEVEL).lef $(STAGE)/$(LEVEL)_slow.lib $(OUT)/

$(OUT)/$(LEVEL)_%.lib: $(STAGE_LINKS) $(PARTITION_LIBS) $(SDC_SOURCES) flow/scripts/abstract.tcl flow/scripts/view_derate.tcl flow/scripts/load.tcl
	$(call abstract,$*)
	cp $(STAGE)/$(LEVEL)_$*.lib $@
endif

# one self-contained SDC a mode and corner, as sign-off reads the project's
# in a session of one corner
$(OUT)/$(LEVEL)_%.sdc: $(FINAL)/6_final.odb $(SPEFS) $(PARTITION_LIBS) $(SDC_SOURCES) scripts/handoff_sdc.tcl flow/scripts/load.tcl
	@mkdir -p $(@D) $(READBACK)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) DESIGN=$(LEVEL) BUILD=$(FINAL) REPORTS=$(READBACK) \
		DATABASE=$< SPEF=$(OUT)/$(LEVEL)_$(word 2,$(subst _, ,$*)).spef OUTPUT=$@ \
		$(OPENROAD_RUN) scripts/handoff_sdc.tcl > $(READBACK)/sdc_$*.log 2>&1 || { tail -20 $(READBACK)/sdc_$*.log; exit 1; }

# readback: each reader keeps its FIGURE, PORT, PIN, PASS and FAIL lines
LIBERTY_slow = $(SC_LIB_SLOW) $(SRAM_LIBS_SLOW) $(addsuffix _slow.lib,$(PARTITION_VIEWS))
LIBERTY_typ = $(SC_LIB_TYP) $(SRAM_LIBS_TYP) $(addsuffix _typ.lib,$(PARTITION_VIEWS))
LIBERTY_fast = $(SC_LIB_FAST) $(SRAM_LIBS_FAST) $(addsuffix _fast.lib,$(PARTITION_VIEWS))
LEFS = $(TECH_LEF) $(SC_LEF) $(SRAM_LEFS) $(addsuffix .lef,$(PARTITION_VIEWS))

define keep
	@grep -E '^(FIGURE|PORT|PIN|PASS|FAIL)' $(1) > $@ || echo "FAIL $(2): no result, see $(1)" > $@
endef

$(READBACK)/layout.txt: $(LEF) $(GDS) scripts/handoff_layout.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/handoff_layout.py $(LEVEL) $(LEF) $(GDS) $(if $(PARTITION_VIEWS),mcdp_chan 4) > $(@:.txt=.log) 2>&1 || true
	$(call keep,$(@:.txt=.log),layout)

$(READBACK)/netlist.txt: $(NETLIST) $(addsuffix .lef,$(PARTITION_VIEWS)) scripts/handoff_netlist_read.tcl
	@mkdir -p $(@D)
	LEVEL=$(LEVEL) SOURCE=netlist LEFS="$(LEFS)" NETLIST=$< \
		$(OPENROAD_RUN) scripts/handoff_netlist_read.tcl > $(@:.txt=.log) 2>&1 || true
	$(call keep,$(@:.txt=.log),netlist)

$(READBACK)/netlist_supply.txt: $(SUPPLY_NETLIST) $(addsuffix .lef,$(PARTITION_VIEWS)) scripts/handoff_netlist_read.tcl
	@mkdir -p $(@D)
	LEVEL=$(LEVEL) SOURCE=supply_netlist LEFS="$(LEFS)" NETLIST=$< \
		$(OPENROAD_RUN) scripts/handoff_netlist_read.tcl > $(@:.txt=.log) 2>&1 || true
	$(call keep,$(@:.txt=.log),netlist)

$(READBACK)/liberty_%.txt: $(OUT)/$(LEVEL)_%.lib scripts/handoff_liberty.tcl
	@mkdir -p $(@D)
	LEVEL=$(LEVEL) CORNER=$* VIEW=$< WRAPPER=$(@:.txt=.v) $(STA) scripts/handoff_liberty.tcl > $(@:.txt=.log) 2>&1 || true
	$(call keep,$(@:.txt=.log),liberty)

# one session a mode and corner, as sign-off times them
$(READBACK)/timing_%.txt: $(NETLIST) $(SPEFS) $(SDCS) $(PARTITION_LIBS) scripts/handoff_timing.tcl
	@mkdir -p $(@D)
	LEVEL=$(LEVEL) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
		LIBERTY="$(LIBERTY_$(word 2,$(subst _, ,$*)))" NETLIST=$(NETLIST) SPEF=$(OUT)/$(LEVEL)_$(word 2,$(subst _, ,$*)).spef \
		SDC=$(OUT)/$(LEVEL)_$*.sdc $(STA) scripts/handoff_timing.tcl > $(@:.txt=.log) 2>&1 || true
	$(call keep,$(@:.txt=.log),timing)

# Slack of the handoff's views against sign-off's figure of each mode and
# corner.
SLACK_TOLERANCE = 0.005

$(READBACK)/verdict.txt: $(READBACK_FILES) scripts/handoff_verdict.py FORCE
	@python3 scripts/handoff_verdict.py $(LEVEL) $(SIGNOFF_REPORTS)/$(SOURCE)/report.json $(FINAL)/6_final.odb $(SLACK_TOLERANCE) \
		$(READBACK_FILES) > $@ 2>&1 || true

readback: $(READBACK)/verdict.txt
	@cat $<
	@grep -q '^PASS handoff' $< && ! grep -q '^FAIL' $<

# bad inputs of tests/cases, each of which its readback must reject
CASES = $(HANDOFF_ROOT)/cases

cases:
	@mkdir -p $(CASES)
	@! $(PYTHON_EXE) scripts/handoff_layout.py mcdp_chan tests/cases/handoff_lef_truncated.lef $(HANDOFF_ROOT)/mcdp_chan/mcdp_chan.gds \
		> $(CASES)/layout.log 2>&1 || { cat $(CASES)/layout.log; exit 1; }
	@grep '^FAIL layout: .*Unexpected end of file' $(CASES)/layout.log
	@echo "the truncated abstract of tests/cases failed the layout readback, as it must"
	@! python3 scripts/handoff_verdict.py mcdp_chan tests/cases/handoff_signoff_setup_shifted.json $(FINAL)/6_final.odb $(SLACK_TOLERANCE) \
		$(READBACK_FILES) > $(CASES)/verdict.log 2>&1 || { cat $(CASES)/verdict.log; exit 1; }
	@grep '^FAIL timing func_slow: setup .*, sign-off 2.500 ns' $(CASES)/verdict.log
	@echo "the sign-off report of tests/cases, with setup 2.5 ns in func at slow, failed the slack comparison, as it must"
	@! python3 scripts/handoff_manifest.py verify $(HANDOFF_ROOT) tests/cases/handoff_manifest_changed.json \
		> $(CASES)/manifest.log 2>&1 || { cat $(CASES)/manifest.log; exit 1; }
	@grep '^FAIL manifest: mcdp_chan/mcdp_chan.lef: sha256 differs' $(CASES)/manifest.log
	@echo "the manifest of tests/cases, with another checksum for the abstract, failed verification, as it must"

FORCE:
