FLOW_BUILD ?= build/flow
SCAN_OUT := build/scan
SCAN_THREADS ?= 4
SCAN_TILE_NETLIST = $(FLOW_BUILD)/fec_tile/6_final.v
SCAN_TOP_NETLIST = $(FLOW_BUILD)/baddeck_fec/6_final.v
SCAN_RUN = SCAN_THREADS=$(SCAN_THREADS) bash tests/scan/run.sh

.PHONY: scan-tile scan-top scan-bad

# time budgets in seconds
scan-tile:
	@$(SCAN_RUN) $(SCAN_OUT)/fec_tile 180 $(SCAN_TILE_NETLIST)

scan-top:
	@$(SCAN_RUN) $(SCAN_OUT)/baddeck_fec 1500 $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST)

# the check must refuse a tile with a bypassed scan flop and one whose scan
# flop captures instead of shifting
scan-bad:
	@mkdir -p $(SCAN_OUT)/bad
	@for damage in bypass enable; do \
	  python3 tests/cases/scan_damaged_chain.py --damage $$damage --netlist $(SCAN_TILE_NETLIST) \
	    --out $(SCAN_OUT)/bad/$$damage.v || exit 1; \
	  if $(SCAN_RUN) $(SCAN_OUT)/bad/$$damage 300 $(SCAN_OUT)/bad/$$damage.v > $(SCAN_OUT)/bad/$$damage.log 2>&1; then \
	    cat $(SCAN_OUT)/bad/$$damage.log; echo "scan-bad: the check passed the $$damage damage"; exit 1; \
	  fi; \
	  grep -E "^scan: (FAIL|pass)" $(SCAN_OUT)/bad/$$damage.log; \
	  echo "scan-bad: the check refused the $$damage damage, as it must"; \
	done
