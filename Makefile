PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8

.PHONY: all cases cases-check model-test unit bench early ci signoff clean

all: cases flow

-include flow/flow.mk
-include flow/picture/picture.mk
-include flow/backend.mk
-include flow/check/flat.mk
-include flow/handoff.mk
-include tests/scan/scan.mk
-include tests/xprop/xprop.mk
-include tests/exchange/exchange.mk
-include tests/workload/workload.mk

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

# the project's own unit checks of the tile and the top
unit:
	THREADS=$(JOBS) bash tests/tile/run.sh
	$(MAKE) -C tests/top THREADS=$(JOBS)

bench:
	$(SIGNOFF) run signoff/fec_tile.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/fec_tile.bench
	$(SIGNOFF) run signoff/baddeck_fec.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/baddeck_fec.bench

early: tile-global top-synth
	$(SIGNOFF) run signoff/fec_tile.toml --early build/flow/fec_tile/4_1_global.odb -j $(JOBS) --out build/signoff/fec_tile.early
	$(SIGNOFF) run signoff/baddeck_fec.toml --early build/flow/baddeck_fec/1_synth.v -j $(JOBS) --out build/signoff/baddeck_fec.early

ci: model-test cases-check unit bench flow-ci flow-check-bad early

clean:
	rm -rf build/*
