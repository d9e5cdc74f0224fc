FLOW_BUILD ?= build/flow
WORKLOAD_BUILD ?= build/workload
WORKLOAD_TILE_NETLIST ?= $(FLOW_BUILD)/fec_tile/6_final.v
WORKLOAD_TOP_NETLIST ?= $(FLOW_BUILD)/baddeck_fec/6_final.v
WORKLOAD_BAD_PATCH ?= tests/cases/tile_exchange_input_extra_stage.patch
WORKLOAD_RUN = WORKLOAD_TARGET="make $@" bash tests/workload/run.sh

.PHONY: workload-figures workload-figures-rtl workload-figures-netlist workload-figures-bad

# both parts run even when the first fails
workload-figures:
	@status=0; \
	$(MAKE) --no-print-directory workload-figures-rtl || status=1; \
	$(MAKE) --no-print-directory workload-figures-netlist || status=1; \
	exit $$status

workload-figures-rtl:
	@$(WORKLOAD_RUN) rtl rtl $(WORKLOAD_BUILD)/rtl

# the netlists are taken as the flow left them, never rebuilt from here
workload-figures-netlist:
	@$(WORKLOAD_RUN) netlist $(WORKLOAD_TILE_NETLIST) $(WORKLOAD_TOP_NETLIST) $(WORKLOAD_BUILD)/netlist

# expected to fail, and for the exchange latency rather than a broken build
workload-figures-bad:
	@rm -rf $(WORKLOAD_BUILD)/bad
	@mkdir -p $(WORKLOAD_BUILD)/bad/source
	@cp -r rtl $(WORKLOAD_BUILD)/bad/source/rtl
	@patch -s -p1 -d $(WORKLOAD_BUILD)/bad/source < $(WORKLOAD_BAD_PATCH)
	@$(WORKLOAD_RUN) rtl $(WORKLOAD_BUILD)/bad/source/rtl $(WORKLOAD_BUILD)/bad/run > $(WORKLOAD_BUILD)/bad/check.log 2>&1; \
	status=$$?; cat $(WORKLOAD_BUILD)/bad/check.log; \
	if [ $$status -eq 0 ]; then echo "FAIL: workload-figures-bad: the check passed on $(WORKLOAD_BAD_PATCH)"; exit 1; fi; \
	if ! grep -qE '^workload: FAIL exchange_uncontended_max_cycles is [0-9]+, the bar is max 3' $(WORKLOAD_BUILD)/bad/check.log; then \
	  echo "FAIL: workload-figures-bad: the check failed for another reason"; exit 1; fi; \
	echo "PASS: workload-figures-bad: the check fails on $(WORKLOAD_BAD_PATCH) as it must"
