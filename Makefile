PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 4

.PHONY: all cases cases-check model-test bench early ci signoff clean

all: cases flow

-include flow/flow.mk
-include flow/backend.mk

# expected outputs follow the model and the parameters by content
cases:
	@hash=$$(cat rtl/fec_pkg.sv model/*.py | sha256sum | cut -c1-16); \
	if [ "$$(cat tests/cases/.hash 2>/dev/null)" != "$$hash" ]; then \
	  $(PYTHON) model/cases.py --out tests/cases && echo $$hash > tests/cases/.hash; \
	else echo "cases up to date"; fi

cases-check: cases
	git diff --exit-code --stat -- tests/cases

model-test:
	$(PYTHON) -m pytest -q model

bench:
	$(SIGNOFF) run signoff/fec_tile.toml --only lock,design,bench -j $(JOBS) --out build/signoff/fec_tile.bench
	$(SIGNOFF) run signoff/baddeck_fec.toml --only lock,design,bench -j $(JOBS) --out build/signoff/baddeck_fec.bench

early: tile-global top-synth
	$(SIGNOFF) run signoff/fec_tile.toml --early build/flow/fec_tile/4_1_global.odb -j $(JOBS) --out build/signoff/fec_tile.early
	$(SIGNOFF) run signoff/baddeck_fec.toml --early build/flow/baddeck_fec/1_synth.v -j $(JOBS) --out build/signoff/baddeck_fec.early

ci: model-test cases-check bench flow-ci early

clean:
	rm -rf build/*
