# The project's own sign-off scripts, beside the signoff command

BUILD_ROOT ?= build
CHECKS = $(BUILD_ROOT)/checks

# Final databases by default; CHECK_STAGE=3_place runs on the placed ones.
CHECK_STAGE ?= 6_final
CHAN_DB ?= $(BUILD_ROOT)/mcdp_chan/$(CHECK_STAGE).odb
TOP_DB ?= $(BUILD_ROOT)/mcdp_top/$(CHECK_STAGE).odb
CHAN_NETLIST ?= $(CHECKS)/mcdp_chan/$(CHECK_STAGE).v
TOP_NETLIST ?= $(CHECKS)/mcdp_top/$(CHECK_STAGE).v
CHAN_SPEF ?= $(BUILD_ROOT)/mcdp_chan/6_final.spef
TOP_SPEF ?= $(BUILD_ROOT)/mcdp_top/6_final.spef
# the flow's scaled extraction for the slow and fast corners; the plain one is typical
CHAN_SPEF_slow ?= $(BUILD_ROOT)/mcdp_chan/6_final_slow.spef
CHAN_SPEF_fast ?= $(BUILD_ROOT)/mcdp_chan/6_final_fast.spef
TOP_SPEF_slow ?= $(BUILD_ROOT)/mcdp_top/6_final_slow.spef
TOP_SPEF_fast ?= $(BUILD_ROOT)/mcdp_top/6_final_fast.spef
CHAN_CHAINS ?= $(BUILD_ROOT)/mcdp_chan/reports/scan_chains.txt
TOP_CHAINS ?= $(BUILD_ROOT)/mcdp_top/reports/scan_chains.txt
SIGNOFF_REPORTS ?= $(BUILD_ROOT)/signoff

# kit views
CHECK_CELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
CHECK_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHECK_CELL_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_stdcell.v sg13g2_udp.v)
CHECK_SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
CHECK_SRAM_MODELS = $(CHECK_SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(foreach sram,$(CHECK_SRAMS),$(CHECK_SRAM_DIR)/verilog/$(sram).v)
check_liberty = $(CHECK_CELL_LIB)/sg13g2_stdcell_$(1).lib $(foreach sram,$(CHECK_SRAMS),$(CHECK_SRAM_DIR)/lib/$(sram)_$(2).lib)
LIBERTY_slow = $(call check_liberty,slow_1p08V_125C,slow_1p08V_125C)
LIBERTY_typ = $(call check_liberty,typ_1p20V_25C,typ_1p20V_25C)
LIBERTY_fast = $(call check_liberty,fast_1p32V_m40C,fast_1p32V_m55C)

# each check writes its lines to CHECKS/NAME.txt and fails on a FAIL line or
# on a missing PASS line
define verdict
	@cat $(2) > $(CHECKS)/$(1).txt
	@cat $(CHECKS)/$(1).txt
	@grep -q '^PASS' $(CHECKS)/$(1).txt && ! grep -q '^FAIL' $(CHECKS)/$(1).txt
endef

STA = sta -no_init -no_splash -exit
OPENROAD_CHECK = openroad -no_init -no_splash -exit
VERILATOR_CHECK = verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	-DFUNCTIONAL --timescale 1ns/1ps
SIM_TIMEOUT ?= 1800

.PHONY: checks checks-cases check-view-derate check-view-derate-case check-flat-timing check-scan-shift check-xcheck check-power check-gate-share \
	check-sram-enables check-ir-sum check-pin-order check-march-netlist \
	check-flat-timing-case check-flat-timing-reset-case check-scan-shift-case check-xcheck-case check-power-case check-gate-share-case \
	check-sram-enables-case check-ir-sum-case check-pin-order-case check-march-netlist-case \
	check-floorplan-final check-floorplan-final-case check-floorplan-top check-floorplan-top-case \
	check-antenna-gds check-antenna-gds-chan check-antenna-gds-top check-antenna-gds-case \
	check-tm2-wide-space check-tm2-wide-space-case

CHECKS_TARGETS = check-flat-timing check-scan-shift check-xcheck check-power check-gate-share \
	check-sram-enables check-ir-sum check-pin-order check-march-netlist check-floorplan-final \
	check-floorplan-top check-antenna-gds check-tm2-wide-space
checks: $(CHECKS_TARGETS)

# every bad input of tests/cases must fail its check
checks-cases: check-flat-timing-case check-flat-timing-reset-case check-scan-shift-case check-xcheck-case check-power-case \
	check-gate-share-case check-sram-enables-case check-ir-sum-case check-pin-order-case check-march-netlist-case \
	check-floorplan-final-case check-floorplan-top-case check-antenna-gds-case check-tm2-wide-space-case

# netlists as the databases hold them; a missing database stops the check
define write_netlist
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ | $(OPENROAD_CHECK) > $(@:.v=.log) 2>&1 || { cat $(@:.v=.log); exit 1; }
endef

$(CHECKS)/mcdp_chan/$(CHECK_STAGE).v: $(CHAN_DB)
	$(write_netlist)

$(CHECKS)/mcdp_top/$(CHECK_STAGE).v: $(TOP_DB)
	$(write_netlist)

# cell models from the typical Liberty, with own clock gates
$(CHECKS)/cells.v: scripts/scan_shift_cells.v
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(CHECK_CELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $@.liberty"
	cat $@.liberty $< > $@

# 0. the partition's views carry the derates, on a block of tests/cases; it
# needs no build, and CI runs it
VIEW_DERATE_LIB = $(CHECK_CELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib
check-view-derate:
	python3 scripts/view_derate_check.py $(VIEW_DERATE_LIB) $(CHECKS)/view_derate

check-view-derate-case:
	@mkdir -p $(CHECKS)/cases
	@if python3 scripts/view_derate_check.py $(VIEW_DERATE_LIB) $(CHECKS)/cases/view_derate --no-fold \
		> $(CHECKS)/cases/view_derate.txt 2>&1; then cat $(CHECKS)/cases/view_derate.txt; exit 1; fi
	@grep -q '^FAIL view_derate: setup' $(CHECKS)/cases/view_derate.txt || { cat $(CHECKS)/cases/view_derate.txt; exit 1; }
	@echo "a view without the derates failed the view derate check, as it must"

# 1. flat timing, one corner and one mode a session
FLAT_RUNS = $(foreach corner,slow fast,$(foreach mode,func mbist shift,$(mode)_$(corner)))
FLAT_RESULTS = $(foreach run,$(FLAT_RUNS),$(CHECKS)/flat_timing/$(run).txt)

$(CHECKS)/flat_timing/%.txt: $(CHAN_NETLIST) $(TOP_NETLIST) scripts/flat_timing.tcl FORCE
	@mkdir -p $(@D)
	@MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) LIBERTY="$(LIBERTY_$(word 2,$(subst _, ,$*)))" \
		CHAN_NETLIST=$(CHAN_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
		CHAN_SPEF=$(CHAN_SPEF_$(word 2,$(subst _, ,$*))) TOP_SPEF=$(TOP_SPEF_$(word 2,$(subst _, ,$*))) \
		SDC=constraints/mcdp_top.sdc timeout 1200 $(STA) scripts/flat_timing.tcl > $(@:.txt=.log) 2>&1 || true
	@grep -E '^(FIGURE|PASS|FAIL)' $(@:.txt=.log) > $@ || echo "FAIL flat_timing: $*: no result, see $(@:.txt=.log)" > $@
	@grep -q '^\(PASS\|FAIL\)' $@ || echo "FAIL flat_timing: $*: stopped early, see $(@:.txt=.log)" >> $@

check-flat-timing: $(FLAT_RESULTS)
	$(call verdict,flat_timing,$^)

check-flat-timing-case: $(CHAN_NETLIST) $(TOP_NETLIST)
	@mkdir -p $(CHECKS)/cases
	@MODE=func CORNER=slow LIBERTY="$(LIBERTY_slow)" CHAN_NETLIST=$(CHAN_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
		CHAN_SPEF=$(CHAN_SPEF_slow) TOP_SPEF=$(TOP_SPEF_slow) SDC=tests/cases/flat_timing_uncertainty.sdc \
		$(STA) scripts/flat_timing.tcl > $(CHECKS)/cases/flat_timing.log 2>&1 || true
	@grep '^FAIL flat_timing: func_slow: setup -' $(CHECKS)/cases/flat_timing.log
	@echo "the 3 ns setup uncertainty of tests/cases failed flat timing, as it must"

# A command register that clears on the level of the partition's reset, fed
# by a release register that clears on the synchronizer's output. It needs
# no build, so CI runs it too.
check-flat-timing-reset-case:
	@mkdir -p $(CHECKS)/cases
	@MODE=func CORNER=slow LIBERTY="$(LIBERTY_slow)" CHAN_NETLIST=tests/cases/reset_assertion_chan.v \
		TOP_NETLIST=tests/cases/reset_assertion_top.v CHAN_SPEF= TOP_SPEF= SDC=tests/cases/reset_assertion.sdc \
		$(STA) scripts/flat_timing.tcl > $(CHECKS)/cases/flat_timing_reset.log 2>&1 || true
	@grep '^FAIL flat_timing: func_slow: reset assertion reaches dfi0_cs_n' $(CHECKS)/cases/flat_timing_reset.log
	@grep '^FAIL flat_timing: func_slow: reset assertion reaches irq' $(CHECKS)/cases/flat_timing_reset.log
	@echo "the clearing command and interrupt registers of tests/cases failed flat timing, as they must"

# 2. scan shift through every chain
$(CHECKS)/scan_shift/mcdp_chan/scan_shift: $(CHECKS)/cells.v $(CHAN_NETLIST) scripts/scan_shift_chan.sv scripts/scan_shift_tb.sv
	@mkdir -p $(@D)
	$(VERILATOR_CHECK) --top-module scan_shift_tb -Mdir $(@D) -o scan_shift $(CHECK_SRAM_MODELS) $(filter-out %.sv,$^) \
		scripts/scan_shift_chan.sv scripts/scan_shift_tb.sv > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(CHECKS)/scan_shift/mcdp_top/scan_shift: $(CHECKS)/cells.v $(CHAN_NETLIST) $(TOP_NETLIST) scripts/scan_shift_top.sv scripts/scan_shift_tb.sv
	@mkdir -p $(@D)
	$(VERILATOR_CHECK) --top-module scan_shift_tb -Mdir $(@D) -o scan_shift $(CHECK_SRAM_MODELS) $(filter-out %.sv,$^) \
		scripts/scan_shift_top.sv scripts/scan_shift_tb.sv > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(CHECKS)/scan_shift/%.txt: $(CHECKS)/scan_shift/%/scan_shift scripts/scan_shift.py FORCE
	@python3 scripts/scan_shift.py $* $< $(CHAN_CHAINS) $(TOP_CHAINS) > $@ 2>&1 || true

check-scan-shift: $(CHECKS)/scan_shift/mcdp_chan.txt $(CHECKS)/scan_shift/mcdp_top.txt
	$(call verdict,scan_shift,$^)

check-scan-shift-case: $(CHECKS)/scan_shift/mcdp_chan/scan_shift
	@mkdir -p $(CHECKS)/cases/scan_shift
	@cp $< $(CHECKS)/cases/scan_shift/
	@! python3 scripts/scan_shift.py mcdp_chan $(CHECKS)/cases/scan_shift/scan_shift tests/cases/scan_shift_chains_long.txt \
		> $(CHECKS)/cases/scan_shift.log 2>&1 || { cat $(CHECKS)/cases/scan_shift.log; exit 1; }
	@grep '^FAIL scan_shift: mcdp_chan scan_in\[0\]' $(CHECKS)/cases/scan_shift.log
	@echo "the chain report of tests/cases, with a length the chain does not have, failed the shift, as it must"

# 3. four-state reset check in Icarus
$(CHECKS)/xcheck/mcdp_chan.txt: $(CHAN_NETLIST) scripts/xcheck.py FORCE
	@mkdir -p $(@D)
	@python3 scripts/xcheck.py mcdp_chan $(@D) $(CHAN_NETLIST) -- $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS) > $@ 2>&1 || true

$(CHECKS)/xcheck/mcdp_top.txt: $(CHAN_NETLIST) $(TOP_NETLIST) scripts/xcheck.py FORCE
	@mkdir -p $(@D)
	@python3 scripts/xcheck.py mcdp_top $(@D) $(CHAN_NETLIST) $(TOP_NETLIST) -- $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS) > $@ 2>&1 || true

check-xcheck: $(CHECKS)/xcheck/mcdp_chan.txt $(CHECKS)/xcheck/mcdp_top.txt
	$(call verdict,xcheck,$^)

check-xcheck-case:
	@mkdir -p $(CHECKS)/cases
	@! python3 scripts/xcheck.py mcdp_chan $(CHECKS)/cases/xcheck tests/cases/xcheck_unreset.v -- $(CHECK_CELL_MODELS) \
		> $(CHECKS)/cases/xcheck.log 2>&1 || { cat $(CHECKS)/cases/xcheck.log; exit 1; }
	@grep '^FAIL xcheck: mcdp_chan: 1 of 2 control outputs unknown after reset: req_ready' $(CHECKS)/cases/xcheck.log
	@echo "the unreset flop of tests/cases failed the four-state check, as it must"

# 4, 6 and 9: the bench on the netlists of both levels
NETLIST_SIM = $(CHECKS)/netlist_sim/obj/netlist_sim
# BENCH_DESIGN names the design description whose bench and packages the
# netlist runs use: a functional ECO's patched copy gives its own
BENCH_DESIGN ?= designs/mcdp_top.json
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["files"]))')
PACKAGES = $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(BENCH_DESIGN)"))["files"] if f.endswith("_pkg.sv")))')
BENCH_TB = $(filter %tb/mcdp_tb.sv,$(BENCH_FILES))

$(CHECKS)/netlist_sim/trace.vlt: scripts/power_trace.vlt $(BENCH_TB)
	@mkdir -p $(@D)
	@lines=$$(awk '/^ *mcdp_top +dut *\(/ { first = NR } first && /\);/ { print first "-" NR; exit }' $(BENCH_TB)); \
	[ -n "$$lines" ] || { echo "FAIL power: no instance dut of mcdp_top in $(BENCH_TB)"; exit 1; }; \
	{ cat $<; echo "tracing_on -file \"*tb/mcdp_tb.sv\" -lines $$lines"; } > $@

# Once the design under the bench is traced, Verilator 5.046 stops with an
# internal error in V3Localize on the bench's fork blocks; with -fno-gate it
# does not.
$(NETLIST_SIM): $(CHECKS)/cells.v $(CHAN_NETLIST) $(TOP_NETLIST) $(PACKAGES) $(BENCH_FILES) \
		$(CHECKS)/netlist_sim/trace.vlt scripts/sram_enables_monitor.sv scripts/power_window.sv
	@mkdir -p $(@D)
	$(VERILATOR_CHECK) --assert --trace-saif --trace-underscore -fno-gate --top-module mcdp_tb -Mdir $(@D) -o netlist_sim \
		$(CHECKS)/netlist_sim/trace.vlt \
		$(CHECK_SRAM_MODELS) $(CHECKS)/cells.v $(CHAN_NETLIST) $(TOP_NETLIST) $(PACKAGES) $(BENCH_FILES) \
		scripts/sram_enables_monitor.sv scripts/power_window.sv > $(CHECKS)/netlist_sim/build.log 2>&1 \
		|| { tail -20 $(CHECKS)/netlist_sim/build.log; exit 1; }

# whole runs, without activity
$(CHECKS)/netlist_sim/%.log: $(NETLIST_SIM)
	timeout $(SIM_TIMEOUT) $(NETLIST_SIM) +test=$* > $@ 2>&1 || true

# power windows: one run stopped where the window opens, one where it closes
POWER_RUNS = workload one_channel idle
$(CHECKS)/power/%.open.saif: $(NETLIST_SIM)
	@mkdir -p $(@D)
	timeout $(SIM_TIMEOUT) $(NETLIST_SIM) +test=$* $(if $(filter idle,$*),+power_idle) +power_stop=open +power_saif=$@ \
		> $(@:.saif=.log) 2>&1 || true

$(CHECKS)/power/%.close.saif: $(NETLIST_SIM)
	@mkdir -p $(@D)
	timeout $(SIM_TIMEOUT) $(NETLIST_SIM) +test=$* $(if $(filter idle,$*),+power_idle) +power_stop=close +power_saif=$@ \
		> $(@:.saif=.log) 2>&1 || true

$(CHECKS)/power/%.saif: $(CHECKS)/power/%.open.saif $(CHECKS)/power/%.close.saif scripts/power_saif.py
	@grep -q '^POWER WINDOW OPEN' $(CHECKS)/power/$*.open.log && grep -q '^POWER WINDOW CLOSE' $(CHECKS)/power/$*.close.log \
		|| { echo "FAIL power: the $* run did not reach its window, see $(CHECKS)/power/$*.close.log"; exit 1; }
	@! grep -q '%Error\|BENCH FAIL' $(CHECKS)/power/$*.open.log $(CHECKS)/power/$*.close.log \
		|| { echo "FAIL power: the $* run failed in the bench, see $(CHECKS)/power/$*.close.log"; exit 1; }
	python3 scripts/power_saif.py $(word 1,$^) $(word 2,$^) $@ mcdp_tb/dut mcdp_top $(CHAN_NETLIST) $(TOP_NETLIST) \
		|| { rm -f $@; exit 1; }

.SECONDARY: $(foreach run,$(POWER_RUNS),$(CHECKS)/power/$(run).open.saif $(CHECKS)/power/$(run).close.saif)

POWER_ACTIVITY = $(foreach run,$(POWER_RUNS),$(run) $(CHECKS)/power/$(run).saif)

$(CHECKS)/power.lines: $(foreach run,$(POWER_RUNS),$(CHECKS)/power/$(run).saif) scripts/power.tcl FORCE
	@LIBERTY="$(LIBERTY_typ)" CHAN_NETLIST=$(CHAN_NETLIST) TOP_NETLIST=$(TOP_NETLIST) CHAN_SPEF=$(CHAN_SPEF) \
		TOP_SPEF=$(TOP_SPEF) SDC=constraints/mcdp_top.sdc ACTIVITY="$(POWER_ACTIVITY)" \
		$(STA) scripts/power.tcl > $(CHECKS)/power/power.log 2>&1 || true
	@grep -E '^(FIGURE|PASS|FAIL)' $(CHECKS)/power/power.log > $@ || echo "FAIL power: no result, see $(CHECKS)/power/power.log" > $@

check-power: $(CHECKS)/power.lines
	$(call verdict,power,$^)

check-power-case: $(foreach run,$(POWER_RUNS),$(CHECKS)/power/$(run).saif)
	@mkdir -p $(CHECKS)/cases
	@LIBERTY="$(LIBERTY_typ)" CHAN_NETLIST=$(CHAN_NETLIST) TOP_NETLIST=$(TOP_NETLIST) CHAN_SPEF=$(CHAN_SPEF) \
		TOP_SPEF=$(TOP_SPEF) SDC=constraints/mcdp_top.sdc \
		ACTIVITY="$$(sed 's|[a-z_]*$$|$(CHECKS)/power/&.saif|' tests/cases/power_idle_busy.txt)" \
		$(STA) scripts/power.tcl > $(CHECKS)/cases/power.log 2>&1 || true
	@grep '^FAIL power: idle: ' $(CHECKS)/cases/power.log
	@echo "the idle run with full traffic of tests/cases failed the power check, as it must"

# 5. flops behind clock gates
check-gate-share: $(CHAN_NETLIST) $(TOP_NETLIST)
	@mkdir -p $(CHECKS)
	@LIBERTY="$(LIBERTY_typ)" CHAN_NETLIST=$(CHAN_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
		$(STA) scripts/gate_share.tcl > $(CHECKS)/gate_share.log 2>&1 || true
	@grep -E '^(FIGURE|PASS|FAIL)' $(CHECKS)/gate_share.log > $(CHECKS)/gate_share.lines || true
	$(call verdict,gate_share,$(CHECKS)/gate_share.lines)

check-gate-share-case:
	@mkdir -p $(CHECKS)/cases
	@LIBERTY="$(LIBERTY_typ)" CHAN_NETLIST=tests/cases/gate_share_ungated.v TOP_NETLIST=tests/cases/gate_share_ungated.v \
		$(STA) scripts/gate_share.tcl > $(CHECKS)/cases/gate_share.log 2>&1 || true
	@grep '^FAIL gate_share: 4 of 10 flops' $(CHECKS)/cases/gate_share.log
	@echo "the netlist of tests/cases with 40% of its flops gated failed, as it must"

# 6. SRAM enables in every workload
SRAM_RUNS = workload one_channel idle mbist
check-sram-enables: $(foreach run,$(SRAM_RUNS),$(CHECKS)/netlist_sim/$(run).log) scripts/sram_enables.py
	@python3 scripts/sram_enables.py 16 "$(CHECK_STAGE) netlists" $(filter %.log,$^) > $(CHECKS)/sram_enables.lines 2>&1 || true
	$(call verdict,sram_enables,$(CHECKS)/sram_enables.lines)

check-sram-enables-case: scripts/sram_enables_monitor.sv tests/cases/sram_enables_idle_tb.sv
	@mkdir -p $(CHECKS)/cases/sram_enables
	$(VERILATOR_CHECK) --top-module sram_enables_idle_tb -Mdir $(CHECKS)/cases/sram_enables -o case \
		$(CHECK_SRAM_MODELS) $^ > $(CHECKS)/cases/sram_enables/build.log 2>&1 || { tail -20 $(CHECKS)/cases/sram_enables/build.log; exit 1; }
	@$(CHECKS)/cases/sram_enables/case > $(CHECKS)/cases/sram_enables/idle_enable.log 2>&1
	@! python3 scripts/sram_enables.py 1 "case bench" $(CHECKS)/cases/sram_enables/idle_enable.log \
		> $(CHECKS)/cases/sram_enables.log 2>&1 || { cat $(CHECKS)/cases/sram_enables.log; exit 1; }
	@grep '^FAIL sram_enables: idle_enable on the case bench: 1 of 3 enables' $(CHECKS)/cases/sram_enables.log
	@echo "the idle enable of tests/cases failed the SRAM enable check, as it must"

# 7. IR drop of both levels, added; IR_SUM_TOP names the top's sign-off run
IR_SUM_TOP ?= mcdp_top
check-ir-sum:
	@mkdir -p $(CHECKS)
	@python3 scripts/ir_sum.py $(SIGNOFF_REPORTS)/mcdp_chan/report.json $(SIGNOFF_REPORTS)/$(IR_SUM_TOP)/report.json \
		> $(CHECKS)/ir_sum.lines 2>&1 || true
	$(call verdict,ir_sum,$(CHECKS)/ir_sum.lines)

check-ir-sum-case:
	@mkdir -p $(CHECKS)/cases
	@! python3 scripts/ir_sum.py tests/cases/ir_sum_partition_high.json tests/cases/ir_sum_top.json > $(CHECKS)/cases/ir_sum.log 2>&1
	@grep '^FAIL ir_sum: 1.700% of the supply' $(CHECKS)/cases/ir_sum.log
	@echo "the drops of tests/cases, 1.7% together, failed, as they must"

# 8. pin order along each edge
check-pin-order:
	@mkdir -p $(CHECKS)
	@for level in mcdp_chan mcdp_top; do \
		database=$$([ $$level = mcdp_chan ] && echo $(CHAN_DB) || echo $(TOP_DB)); \
		$(OPENROAD_CHECK) -python scripts/pin_order.py $$level $$database 2>&1 | grep -E '^(FIGURE|PASS|FAIL)' \
			|| echo "FAIL pin_order: $$level: no result from $$database"; \
	done > $(CHECKS)/pin_order.lines || true
	$(call verdict,pin_order,$(CHECKS)/pin_order.lines)

check-pin-order-case:
	@mkdir -p $(CHECKS)/cases
	@! $(OPENROAD_CHECK) -python scripts/pin_order.py mcdp_chan $(CHAN_DB) --table tests/cases/pin_order_rows_swapped.rst \
		> $(CHECKS)/cases/pin_order.log 2>&1 || { cat $(CHECKS)/cases/pin_order.log; exit 1; }
	@grep '^FAIL pin_order: south edge, 1 out of order' $(CHECKS)/cases/pin_order.log
	@echo "the pin table of tests/cases with two rows swapped failed, as it must"

# 9. March C- on the final netlist
check-march-netlist: $(CHECKS)/netlist_sim/mbist.log scripts/march_netlist.py
	@python3 scripts/march_netlist.py 16 $< > $(CHECKS)/march_netlist.lines 2>&1 || true
	$(call verdict,march_netlist,$(CHECKS)/march_netlist.lines)

# the fault only counts once the netlist passes March C- without it
check-march-netlist-case: check-march-netlist $(CHECKS)/cells.v $(CHAN_NETLIST) $(TOP_NETLIST) tests/cases/march_netlist_stuck_bit.v
	@mkdir -p $(CHECKS)/cases/march_netlist
	$(VERILATOR_CHECK) --assert --top-module mcdp_tb -Mdir $(CHECKS)/cases/march_netlist -o case \
		tests/cases/march_netlist_stuck_bit.v $(filter-out %core_behavioral_bm_bist_ideal.v,$(CHECK_SRAM_MODELS)) \
		$(CHECKS)/cells.v $(CHAN_NETLIST) $(TOP_NETLIST) $(PACKAGES) $(BENCH_FILES) scripts/sram_enables_monitor.sv \
		> $(CHECKS)/cases/march_netlist/build.log 2>&1 || { tail -20 $(CHECKS)/cases/march_netlist/build.log; exit 1; }
	@timeout $(SIM_TIMEOUT) $(CHECKS)/cases/march_netlist/case +test=mbist > $(CHECKS)/cases/march_netlist/mbist.log 2>&1 || true
	@! python3 scripts/march_netlist.py 16 $(CHECKS)/cases/march_netlist/mbist.log > $(CHECKS)/cases/march_netlist.log 2>&1
	@grep '^FAIL march_netlist: BENCH FAIL' $(CHECKS)/cases/march_netlist.log
	@echo "the SRAM with a stuck bit of tests/cases failed March C- on the netlist, as it must"

# 10. the routed partition's utilization, outline, keep-outs and chains
check-floorplan-final:
	@mkdir -p $(CHECKS)
	@$(OPENROAD_CHECK) -python scripts/check_floorplan.py mcdp_chan $(CHAN_DB) --final > $(CHECKS)/floorplan_final.lines 2>&1 || true
	$(call verdict,floorplan_final,$(CHECKS)/floorplan_final.lines)

check-floorplan-final-case:
	@mkdir -p $(CHECKS)/cases
	@! $(OPENROAD_CHECK) -python scripts/check_floorplan.py mcdp_chan $(CHAN_DB) --final \
		--settings tests/cases/floorplan_utilization_low.mk > $(CHECKS)/cases/floorplan_final.log 2>&1 || { cat $(CHECKS)/cases/floorplan_final.log; exit 1; }
	@grep '^FAIL utilization' $(CHECKS)/cases/floorplan_final.log
	@echo "the utilization target of tests/cases failed the routed partition, as it must"

# 11. the routed top's outline, partitions and their orientation, pins and chains
check-floorplan-top:
	@mkdir -p $(CHECKS)
	@$(OPENROAD_CHECK) -python scripts/check_floorplan.py mcdp_top $(TOP_DB) > $(CHECKS)/floorplan_top.lines 2>&1 || true
	$(call verdict,floorplan_top,$(CHECKS)/floorplan_top.lines)

check-floorplan-top-case:
	@mkdir -p $(CHECKS)/cases
	@! $(OPENROAD_CHECK) -python scripts/check_floorplan.py mcdp_top $(TOP_DB) \
		--settings tests/cases/floorplan_partitions_mirrored.mk > $(CHECKS)/cases/floorplan_top.log 2>&1 || { cat $(CHECKS)/cases/floorplan_top.log; exit 1; }
	@grep '^FAIL macros: u_chan2 R0, must be MY' $(CHECKS)/cases/floorplan_top.log
	@echo "the mirrored partition setting of tests/cases failed the top, as it must"

# 12. antenna rules on each level's GDS, with the metal and gates inside its
# blocks, each diode or driver counted only from the metal that joins it
ANTENNA_THREADS ?= 4
CHAN_GDS ?= $(BUILD_ROOT)/mcdp_chan/6_final.gds
TOP_GDS ?= $(BUILD_ROOT)/mcdp_top/6_final.gds

check-antenna-gds: check-antenna-gds-chan check-antenna-gds-top

check-antenna-gds-chan:
	@mkdir -p $(CHECKS)
	@python3 scripts/antenna_gds.py $(CHAN_GDS) mcdp_chan $(CHECKS)/antenna_gds/mcdp_chan --threads $(ANTENNA_THREADS) \
		> $(CHECKS)/antenna_gds_chan.lines 2>&1 || true
	$(call verdict,antenna_gds_chan,$(CHECKS)/antenna_gds_chan.lines)

check-antenna-gds-top:
	@mkdir -p $(CHECKS)
	@python3 scripts/antenna_gds.py $(TOP_GDS) mcdp_top $(CHECKS)/antenna_gds/mcdp_top --threads $(ANTENNA_THREADS) \
		> $(CHECKS)/antenna_gds_top.lines 2>&1 || true
	$(call verdict,antenna_gds_top,$(CHECKS)/antenna_gds_top.lines)

# a diode joined only through Metal3 must fail on Metal2, and one joined by
# Via1 must pass
check-antenna-gds-case:
	@mkdir -p $(CHECKS)/cases/antenna_gds
	@python3 tests/cases/antenna_case.py $(CHECKS)/cases/antenna_gds
	@! python3 scripts/antenna_gds.py $(CHECKS)/cases/antenna_gds/antenna_late_diode.gds antenna_late_diode \
		$(CHECKS)/cases/antenna_gds/late > $(CHECKS)/cases/antenna_gds_late.log 2>&1 || { cat $(CHECKS)/cases/antenna_gds_late.log; exit 1; }
	@grep -A1 '^FAIL Ant.b_Metal2: 1 gates' $(CHECKS)/cases/antenna_gds_late.log
	@python3 scripts/antenna_gds.py $(CHECKS)/cases/antenna_gds/antenna_joined_diode.gds antenna_joined_diode \
		$(CHECKS)/cases/antenna_gds/joined > $(CHECKS)/cases/antenna_gds_joined.log 2>&1 || { cat $(CHECKS)/cases/antenna_gds_joined.log; exit 1; }
	@grep '^PASS antenna_gds' $(CHECKS)/cases/antenna_gds_joined.log
	@echo "the late-joined diode of tests/cases failed the antenna check, and the joined one passed, as they must"

# 13. the kit's recommended TopMetal2 rule TM2.bR (5.0 um beside a line
# wider than 5.0 um over a run of more than 50 um) on the top's GDS, which
# sign-off's deck run does not judge. The partition draws no TopMetal2.
check-tm2-wide-space:
	@mkdir -p $(CHECKS)
	@python3 scripts/tm2_wide_space.py $(TOP_GDS) mcdp_top > $(CHECKS)/tm2_wide_space.lines 2>&1 || true
	$(call verdict,tm2_wide_space,$(CHECKS)/tm2_wide_space.lines)

# bars wider than 5 um, 2.0 um apart over 100 um, must fail; the same bars
# 5.0 um apart, narrow bars 2.0 um apart and a run of 40 um must pass
TM2_CASES = $(CHECKS)/cases/tm2_wide_space
check-tm2-wide-space-case:
	@mkdir -p $(TM2_CASES)
	@python3 tests/cases/tm2_wide_space_case.py $(TM2_CASES)
	@for name in tm2_bars_close tm2_wide_narrow; do \
		! python3 scripts/tm2_wide_space.py $(TM2_CASES)/$$name.gds $$name > $(TM2_CASES)/$$name.log 2>&1 \
			|| { cat $(TM2_CASES)/$$name.log; exit 1; }; \
		grep "^FAIL tm2_wide_space: $$name: 1 place" $(TM2_CASES)/$$name.log || { cat $(TM2_CASES)/$$name.log; exit 1; }; \
	done
	@for name in tm2_bars_apart tm2_narrow_close tm2_short_close; do \
		python3 scripts/tm2_wide_space.py $(TM2_CASES)/$$name.gds $$name > $(TM2_CASES)/$$name.log 2>&1 \
			|| { cat $(TM2_CASES)/$$name.log; exit 1; }; \
	done
	@echo "wide TopMetal2 bars 2.0 um apart failed the TM2.bR check, and bars 5.0 um apart, narrow bars and a short run passed, as they must"

FORCE:
