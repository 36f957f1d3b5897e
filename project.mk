# Project targets other than the physical flow

SIGNOFF ?= signoff
JOBS ?= 8

.PHONY: test test-chan test-top top-synth model codes designs handoff picture

# functional sign-off checks of both levels: lock, design, bench, coverage, mutants
test: test-chan test-top

test-chan:
	$(SIGNOFF) run signoff/mcdp_chan.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff-test/mcdp_chan

test-top:
	$(SIGNOFF) run signoff/mcdp_top.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff-test/mcdp_top

# the top's synthesis alone, for its early sign-off check in CI
top-synth:
	$(MAKE) --no-print-directory -f flow/flow.mk DESIGN=mcdp_top THREADS=$(JOBS) synth

# protocol models (rumur), outside CI
model:
	$(MAKE) -C murphi model

codes:
	python3 scripts/gen_codes.py

# the routed top's floorplan for the README: partitions, macros, the top's
# cells and the pin edges, which the flow's own picture buries under the grid
picture:
	python3 scripts/floorplan_picture.py $(BUILD_ROOT)/mcdp_top/6_final.odb $(BUILD_ROOT)/mcdp_chan/6_final.odb \
		$(BUILD_ROOT)/mcdp_top/reports/6_final_floorplan.png

designs:
	python3 scripts/gen_designs.py

# Views of both levels for chip integration, from the final databases that
# make signoff builds, under HANDOFF_ROOT. Every view is read back, and the
# target fails at the end if a view can't be written or read, if a readback
# differs from the other views or sign-off's slack, or if a bad case passes.
HANDOFF_ROOT ?= $(BUILD_ROOT)/handoff
TOP_SOURCE ?= mcdp_top
HANDOFF = $(MAKE) --no-print-directory -f scripts/handoff.mk -j $(JOBS) BUILD_ROOT=$(BUILD_ROOT) \
	HANDOFF_ROOT=$(HANDOFF_ROOT) SIGNOFF_REPORTS=$(SIGNOFF_REPORTS) TOP_SOURCE=$(TOP_SOURCE)

handoff:
	$(HANDOFF) LEVEL=mcdp_chan views
	$(HANDOFF) LEVEL=mcdp_top views
	@status=0; \
	$(HANDOFF) LEVEL=mcdp_chan readback || status=1; \
	$(HANDOFF) LEVEL=mcdp_top readback || status=1; \
	python3 scripts/handoff_manifest.py write $(HANDOFF_ROOT) $(BUILD_ROOT) $(SIGNOFF_REPORTS) mcdp_chan mcdp_top=$(TOP_SOURCE) || status=1; \
	python3 scripts/handoff_manifest.py verify $(HANDOFF_ROOT) || status=1; \
	$(HANDOFF) LEVEL=mcdp_chan cases || status=1; \
	exit $$status

# the project's own sign-off scripts
include scripts/checks.mk

