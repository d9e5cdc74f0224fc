PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 4

.PHONY: all cases model-test bench early ci signoff clean

all: cases

-include flow/flow.mk

# expected outputs follow the model and the parameters by content
cases:
	@hash=$$(cat rtl/fec_pkg.sv model/*.py | sha256sum | cut -c1-16); \
	if [ "$$(cat tests/cases/.hash 2>/dev/null)" != "$$hash" ]; then \
	  $(PYTHON) model/cases.py --out tests/cases && echo $$hash > tests/cases/.hash; \
	else echo "cases up to date"; fi

model-test:
	$(PYTHON) -m pytest -q model

bench:
	$(SIGNOFF) run signoff/fec_tile.toml --only lock,design,bench -j $(JOBS) --out build/signoff/fec_tile.bench
	$(SIGNOFF) run signoff/baddeck_fec.toml --only lock,design,bench -j $(JOBS) --out build/signoff/baddeck_fec.bench

clean:
	rm -rf build/*
