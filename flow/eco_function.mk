# The functional ECO as a stage of the top's flow, read after flow/flow.mk:
# its result stands in for the last ECO round, and the flow's own final,
# gds and final timing stages follow it. BUILD is the ECO's folder.

ECO_START_BUILD ?= $(BUILD_ROOT)
ECO_START = $(ECO_START_BUILD)/mcdp_top/6_final.odb
ECO_PLAN = $(BUILD)/eco_plan.txt
ECO_REGISTERS ?=
# A patched register whose D pin misses hold takes a delay cell a round,
# for at most ECO_HOLD_ROUNDS rounds.
ECO_HOLD_CELL ?= sg13g2_dlygate4sd3_1
ECO_HOLD_ROUNDS ?= 4
# A new cell looks this far (um) either side of its legal site for one
# that fewer released wires cross.
ECO_SITE_WINDOW ?= 10
FLOW_EXPORTS += ECO_START ECO_PLAN ECO_HOLD_CELL ECO_HOLD_ROUNDS ECO_SITE_WINDOW
export ECO_START ECO_PLAN ECO_HOLD_CELL ECO_HOLD_ROUNDS ECO_SITE_WINDOW

ECO_CONES = $(TOOL_ENV) python3 flow/scripts/eco_cones.py
ECO_LIBERTY = --liberty $(SC_LIB_SLOW) $(foreach view,$(MACRO_VIEWS),--liberty $(view)_slow.lib)

# The plan's cones end at nets of the routed top's own netlist.
$(BUILD)/$(ECO_LAST).odb: $(ECO_START) $(ECO_START_BUILD)/mcdp_top/6_final.v $(ECO_START_BUILD)/mcdp_top/6_final_slow.spef \
		$(ECO_START_BUILD)/mcdp_top/reports/scan_chains.txt \
		$(BUILD)/1_synth.v $(SDC_FILES) flow/scripts/eco_cones.py flow/scripts/eco_function.tcl $(LOAD) FORCE
	$(call stage,eco_function,{ $(ECO_CONES) plan $(ECO_START_BUILD)/mcdp_top/6_final.v $(BUILD)/1_synth.v --top $(DESIGN) \
		$(ECO_LIBERTY) $(foreach register,$(ECO_REGISTERS),--register $(register)) > $(ECO_PLAN) && \
		$(OPENROAD_RUN) flow/scripts/eco_function.tcl; })

# the registers that differ between the start's synthesis and the patched one
$(REPORTS)/eco_compare.txt: $(ECO_START_BUILD)/mcdp_top/1_synth.v $(BUILD)/1_synth.v flow/scripts/eco_cones.py FORCE
	@mkdir -p $(REPORTS)
	$(ECO_CONES) compare $(ECO_START_BUILD)/mcdp_top/1_synth.v $(BUILD)/1_synth.v --top $(DESIGN) $(ECO_LIBERTY) \
		--expect $(ECO_REGISTERS) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

eco-compare: $(REPORTS)/eco_compare.txt

# With the last register left out of the list, the compare must fail.
eco-compare-case: $(ECO_START_BUILD)/mcdp_top/1_synth.v $(BUILD)/1_synth.v flow/scripts/eco_cones.py
	@mkdir -p $(REPORTS)
	@if $(ECO_CONES) compare $(ECO_START_BUILD)/mcdp_top/1_synth.v $(BUILD)/1_synth.v --top $(DESIGN) $(ECO_LIBERTY) \
		--expect $(filter-out $(lastword $(ECO_REGISTERS)),$(ECO_REGISTERS)) > $(REPORTS)/eco_compare_case.txt 2>&1; then \
		cat $(REPORTS)/eco_compare_case.txt; exit 1; fi
	@grep '^FAIL compare: .*$(lastword $(ECO_REGISTERS))' $(REPORTS)/eco_compare_case.txt
	@echo "the list without $(lastword $(ECO_REGISTERS)) failed the compare, as it must"

# the changed region, its new cells and rerouted nets lit
eco-picture: $(BUILD)/6_final.odb $(REPORTS)/eco_function.txt flow/scripts/eco_picture.tcl
	$(OPENROAD_GUI) flow/scripts/eco_picture.tcl > $(LOGS)/eco_picture.log 2>&1 || { tail -20 $(LOGS)/eco_picture.log; exit 1; }
	@grep "ECO region" $(LOGS)/eco_picture.log
