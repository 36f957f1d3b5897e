# MCDP: the physical flow of both levels, and the project's own targets

THREADS ?= 8
BUILD_ROOT ?= build
FLOW = $(MAKE) --no-print-directory -f flow/flow.mk THREADS=$(THREADS) BUILD_ROOT=$(BUILD_ROOT)
OPENROAD_PYTHON = openroad -no_init -no_splash -exit -python
BAD_CASE = $(BUILD_ROOT)/mcdp_chan/reports/floorplan_bad_case.txt

.PHONY: all chan-place chan chan-views top-place top signoff ci-place check-floorplan clean-chan clean-top

all: top

# Each stage runs again only when its inputs' contents change. RTL_ROOT
# points the flow at another copy of the RTL and design descriptions.
chan-place:
	$(FLOW) DESIGN=mcdp_chan place

# the partition to GDS, then its abstract and one timing view a corner
chan:
	$(FLOW) DESIGN=mcdp_chan place final

chan-views: chan
	$(FLOW) DESIGN=mcdp_chan views

# the top on the partition's views, to GDS with the partitions merged in
top-place: chan-views
	$(FLOW) DESIGN=mcdp_top place

top: chan-views
	$(FLOW) DESIGN=mcdp_top place final

# Sign-off from a clean checkout: both levels to GDS (the ECO rounds are
# stages of the flow), the signoff command on each level with --record, and
# the project's own checks with their bad cases. Every step runs, and the
# target fails at the end if any step failed. Steps that need nothing of
# each other run side by side: the partition's sign-off beside the top's
# flow, and the top's sign-off beside the checks (the IR sum, which reads
# both sign-off reports, after them). SIGNOFF_FLAGS=--release applies the
# release bars and records nothing, since a release run compares its
# figures with runs/signoff.csv as committed. The recipe holds $(MAKE), so
# 'make -n signoff' runs it, sign-off commands included.
# BUILD_ROOT must lie inside the checkout (build/ may link elsewhere): a
# partition run on a folder outside it records no GDS among its inputs, and
# the top's levels and lvs then find no run that judged the partition's GDS.
SIGNOFF_ROOT = $(BUILD_ROOT)/signoff
SIGNOFF_FLAGS ?=
SIGNOFF_RECORD = $(if $(filter --release,$(SIGNOFF_FLAGS)),,--record)
CHAN_JOBS ?= 5
TOP_JOBS ?= 8
CHECK_JOBS ?= 3

signoff:
	@mkdir -p $(SIGNOFF_ROOT)
	@status=0; \
	$(MAKE) --no-print-directory chan-views THREADS=$(THREADS) BUILD_ROOT=$(BUILD_ROOT) || status=1; \
	{ $(SIGNOFF) run signoff/mcdp_chan.toml -j $(CHAN_JOBS) -D build=$(BUILD_ROOT) \
		--out $(SIGNOFF_ROOT)/mcdp_chan $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS) > $(SIGNOFF_ROOT)/mcdp_chan.log 2>&1; \
		echo $$? > $(SIGNOFF_ROOT)/mcdp_chan.rc; } & \
	$(MAKE) --no-print-directory top THREADS=$(THREADS) BUILD_ROOT=$(BUILD_ROOT) || status=1; \
	wait; cat $(SIGNOFF_ROOT)/mcdp_chan.log; \
	[ "$$(cat $(SIGNOFF_ROOT)/mcdp_chan.rc)" = 0 ] || status=1; \
	{ $(SIGNOFF) run signoff/mcdp_top.toml -j $(TOP_JOBS) -D build=$(BUILD_ROOT) -D chan_signoff=$(SIGNOFF_ROOT)/mcdp_chan \
		--out $(SIGNOFF_ROOT)/mcdp_top $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS) > $(SIGNOFF_ROOT)/mcdp_top.log 2>&1; \
		echo $$? > $(SIGNOFF_ROOT)/mcdp_top.rc; } & \
	$(MAKE) --no-print-directory -k -j $(CHECK_JOBS) $(filter-out check-ir-sum,$(CHECKS_TARGETS)) checks-cases \
		BUILD_ROOT=$(BUILD_ROOT) SIGNOFF_REPORTS=$(SIGNOFF_ROOT) || status=1; \
	wait; cat $(SIGNOFF_ROOT)/mcdp_top.log; \
	[ "$$(cat $(SIGNOFF_ROOT)/mcdp_top.rc)" = 0 ] || status=1; \
	$(MAKE) --no-print-directory check-ir-sum BUILD_ROOT=$(BUILD_ROOT) SIGNOFF_REPORTS=$(SIGNOFF_ROOT) || status=1; \
	exit $$status

# CI: the partition through placement, failing on an unmatched constraint,
# an unconstrained endpoint, an illegal macro or an unconnected supply
ci-place:
	$(FLOW) DESIGN=mcdp_chan place check

# the placed partition against the floorplan and scan targets; the case in
# tests/cases must fail
check-floorplan:
	$(OPENROAD_PYTHON) scripts/check_floorplan.py mcdp_chan $(BUILD_ROOT)/mcdp_chan/3_place.odb
	@if $(OPENROAD_PYTHON) scripts/check_floorplan.py mcdp_chan $(BUILD_ROOT)/mcdp_chan/3_place.odb \
		--pin-table tests/cases/pin_table_wrong_side.rst > $(BAD_CASE) 2>&1; then \
		echo "the check passed a pin table with the scan ports on the wrong edge"; exit 1; fi
	@grep -q "^FAIL pins: south row 3" $(BAD_CASE) || { cat $(BAD_CASE); exit 1; }
	@echo "the wrong-edge pin table of tests/cases failed the check, as it must"

clean-chan:
	rm -rf $(BUILD_ROOT)/mcdp_chan

clean-top:
	rm -rf $(BUILD_ROOT)/mcdp_top

include project.mk
