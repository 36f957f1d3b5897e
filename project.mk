# Project targets other than the physical flow

SIGNOFF ?= signoff
JOBS ?= 8

.PHONY: test test-chan test-top model codes designs

# functional sign-off checks of both levels: lock, design, bench, mutants
test: test-chan test-top

test-chan:
	$(SIGNOFF) run signoff/mcdp_chan.toml -j $(JOBS) --only lock,design,bench,mutants --out build/signoff-test/mcdp_chan

test-top:
	$(SIGNOFF) run signoff/mcdp_top.toml -j $(JOBS) --only lock,design,bench,mutants --out build/signoff-test/mcdp_top

# protocol models (rumur), outside CI
model:
	$(MAKE) -C murphi model

codes:
	python3 scripts/gen_codes.py

designs:
	python3 scripts/gen_designs.py
