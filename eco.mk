# Functional ECO on a released top: the patches of eco/ on the commit that
# the start build was made from, synthesised and copied into its routed top

# ECO_START_BUILD holds the released build (both levels), and ECO_SOURCE
# names the commit it was built from
ECO_START_BUILD ?= $(BUILD_ROOT)
ECO_SOURCE ?= HEAD
ECO_BUILD = $(BUILD_ROOT)/mcdp_top_eco
ECO_SRC = $(ECO_BUILD)/src
ECO_UNFIXED = $(ECO_BUILD)/src_unfixed
ECO_RTL_PATCHES = eco/regs_apply_request.patch
ECO_BENCH_PATCHES = eco/bench_apply_race.patch
ECO_SIGNOFF = $(ECO_BUILD)/signoff

# the registers whose next state the patch changes or adds
ECO_REGISTERS = u_ctrl.u_regs.apply_pending u_ctrl.u_regs.apply_request_last

# The ECO shares the machine with other runs, so its OpenROAD sessions take
# four threads.
ECO_THREADS ?= 4
ECO_FLOW = $(MAKE) --no-print-directory -f flow/flow.mk -f flow/eco_function.mk DESIGN=mcdp_top THREADS=$(ECO_THREADS) \
	BUILD=$(ECO_BUILD) RTL_ROOT=$(ECO_SRC) ECO_LAST=5_5_eco_function ECO_START_BUILD=$(ECO_START_BUILD) \
	MACRO_VIEWS=$(ECO_START_BUILD)/mcdp_chan/mcdp_chan MACRO_GDS=$(ECO_START_BUILD)/mcdp_chan/6_final.gds \
	ECO_REGISTERS="$(ECO_REGISTERS)"
ECO_SIGNOFF_VARS = -D build=$(BUILD_ROOT) -D start=$(ECO_START_BUILD) -D chan_signoff=$(ECO_START_BUILD)/signoff/mcdp_chan

.PHONY: eco-picture eco-source eco-bench eco-bench-case eco-synth eco-compare eco-compare-case eco eco-signoff

# The released RTL, bench and design descriptions with the patches: src/
# has all of them, src_unfixed/ the bench patch alone. A copy is made again
# only when the commit or a patch changes, and a patch that does not apply
# stops the target. Sign-off reads the design description that
# eco/design.py writes beside the flow's, with paths into the copy.
define eco_copy
	@state="$$(git rev-parse $(ECO_SOURCE)) $$(cat $(2) eco/design.py | md5sum)"; \
	if [ "$$(cat $(1)/source 2>/dev/null)" != "$$state" ]; then \
	  echo "copying $(ECO_SOURCE) into $(1)"; \
	  rm -rf $(1) && mkdir -p $(1) && git archive $(ECO_SOURCE) rtl tb designs | tar -x -C $(1) || exit 1; \
	  for patch in $(2); do patch -p1 -d $(1) --forward --no-backup-if-mismatch -r - < $$patch || exit 1; done; \
	  python3 eco/design.py $(1) && echo "$$state" > $(1)/source; \
	fi
endef

eco-source:
	$(call eco_copy,$(ECO_SRC),$(ECO_RTL_PATCHES) $(ECO_BENCH_PATCHES))
	$(call eco_copy,$(ECO_UNFIXED),$(ECO_BENCH_PATCHES))

# Every bench run on the patched copy, by sign-off's bench check. The case
# runs the same bench on the unpatched RTL, which must fail the run
# registers and pass every other run.
eco-bench: eco-source
	$(SIGNOFF) run signoff/mcdp_top_eco.toml -j $(JOBS) --only design,bench -D src=$(ECO_SRC) $(ECO_SIGNOFF_VARS) \
		--out $(ECO_SIGNOFF)/bench

eco-bench-case: eco-source
	@mkdir -p $(ECO_SIGNOFF)
	@if $(SIGNOFF) run signoff/mcdp_top_eco.toml -j $(JOBS) --only bench -D src=$(ECO_UNFIXED) $(ECO_SIGNOFF_VARS) \
		--out $(ECO_SIGNOFF)/bench_unfixed > $(ECO_SIGNOFF)/bench_unfixed.log 2>&1; then \
		cat $(ECO_SIGNOFF)/bench_unfixed.log; exit 1; fi
	@python3 eco/bench_failures.py $(ECO_SIGNOFF)/bench_unfixed/report.json test=registers
	@echo "the unpatched register file failed the bench's run registers alone, as it must"

# synthesis of the patched copy, and the registers and gates that differ
# from the start's synthesis
eco-synth: eco-source
	$(ECO_FLOW) synth

eco-compare: eco-synth
	$(ECO_FLOW) eco-compare

eco-compare-case: eco-synth
	$(ECO_FLOW) eco-compare-case

# the ECO on the routed top, then the flow's fill, GDS and final timing, and
# a picture of the changed region (reports/eco_region.png)
eco: eco-compare
	$(ECO_FLOW) final eco-picture

# Sign-off of the ECO's layout and its goals. drc and lvs are left to a run
# of their own, which takes an hour at this top.
ECO_SIGNOFF_GROUPS ?= logic,timing,layout,goals
comma = ,
ECO_SIGNOFF_OUT ?= $(ECO_SIGNOFF)/$(subst $(comma),_,$(ECO_SIGNOFF_GROUPS))
eco-signoff:
	$(SIGNOFF) run signoff/mcdp_top_eco.toml -j $(JOBS) --only $(ECO_SIGNOFF_GROUPS) -D src=$(ECO_SRC) $(ECO_SIGNOFF_VARS) \
		--out $(ECO_SIGNOFF_OUT)

# The project's own checks on the ECO's netlist, beside the released
# partition, with the patched bench: flat timing, scan shift (the new flop
# in its chain), four-state reset, power, gate share, SRAM enables, pin
# order, March C- and the top's floorplan, and the bench's run registers,
# whose load-edge case fails on the released netlist. The IR sum reads the
# ECO level's sign-off report.
ECO_CHECKS = $(BUILD_ROOT)/checks_eco
ECO_SIGNOFF_REPORTS ?= $(ECO_SIGNOFF)
CHECK_JOBS ?= 3
eco_chan = $(ECO_START_BUILD)/mcdp_chan
eco_check_vars = CHECKS=$(1) CHAN_DB=$(eco_chan)/6_final.odb CHAN_SPEF=$(eco_chan)/6_final.spef \
	CHAN_SPEF_slow=$(eco_chan)/6_final_slow.spef CHAN_SPEF_fast=$(eco_chan)/6_final_fast.spef \
	CHAN_CHAINS=$(eco_chan)/reports/scan_chains.txt \
	TOP_DB=$(2)/6_final.odb TOP_SPEF=$(2)/6_final.spef TOP_SPEF_slow=$(2)/6_final_slow.spef \
	TOP_SPEF_fast=$(2)/6_final_fast.spef TOP_CHAINS=$(2)/reports/scan_chains.txt \
	BENCH_DESIGN=$(3)/designs/mcdp_top_eco.json IR_SUM_TOP=mcdp_top_eco SIGNOFF_REPORTS=$(ECO_SIGNOFF_REPORTS)
ECO_CHECK_VARS = $(call eco_check_vars,$(ECO_CHECKS),$(ECO_BUILD),$(ECO_SRC))
ECO_CASE_VARS = $(call eco_check_vars,$(ECO_CHECKS)_case,$(ECO_START_BUILD)/mcdp_top,$(ECO_UNFIXED))
ECO_CHECK_TARGETS = check-flat-timing check-scan-shift check-xcheck check-power check-gate-share \
	check-sram-enables check-pin-order check-march-netlist check-floorplan-top check-bench-registers

.PHONY: eco-checks eco-checks-case eco-check-ir-sum check-bench-registers

eco-checks: eco-source
	$(MAKE) --no-print-directory -k -j $(CHECK_JOBS) $(ECO_CHECK_TARGETS) $(ECO_CHECK_VARS)

eco-check-ir-sum:
	$(MAKE) --no-print-directory check-ir-sum $(ECO_CHECK_VARS)

# the bench's run registers on a netlist
check-bench-registers: $(CHECKS)/netlist_sim/registers.log
	@{ grep -q '^BENCH PASS' $< && ! grep -q 'BENCH FAIL\|%Error' $< \
		&& echo "PASS bench_registers: run registers passed on the $(CHECK_STAGE) netlists" \
		|| echo "FAIL bench_registers: run registers on the $(CHECK_STAGE) netlists: $$(grep -m1 'BENCH FAIL\|%Error' $< || echo no verdict)"; \
	} > $(CHECKS)/bench_registers.lines
	$(call verdict,bench_registers,$(CHECKS)/bench_registers.lines)

# The released top's netlist under the patched bench fails run registers on
# the load edge, as the ECO's reason requires.
eco-checks-case: eco-source
	@if $(MAKE) --no-print-directory check-bench-registers $(ECO_CASE_VARS) > $(ECO_CHECKS)_case.log 2>&1; then \
		cat $(ECO_CHECKS)_case.log; exit 1; fi
	@grep '^FAIL bench_registers: .*apply race, write on edge L:' $(ECO_CHECKS)_case.log
	@echo "the released netlist failed the bench's load-edge case, as it must"
