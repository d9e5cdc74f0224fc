EXCHANGE_BUILD ?= build/exchange
EXCHANGE_CASE_DIR ?= tests/cases
EXCHANGE_CASES ?= workload erasures conflicts
EXCHANGE_MINIMUM ?= 1000
EXCHANGE_THREADS ?= 3
EXCHANGE_BAD_PATCH ?= tests/cases/exchange_centre_extra_stage.patch

EXCHANGE_ARGUMENTS = $(EXCHANGE_CASE_DIR) "$(EXCHANGE_CASES)" $(EXCHANGE_MINIMUM) $(EXCHANGE_THREADS)

.PHONY: exchange-latency exchange-latency-bad exchange-clear-bad

exchange-latency:
	bash tests/exchange/run.sh rtl $(EXCHANGE_BUILD)/good $(EXCHANGE_ARGUMENTS)

# expected to fail, and for late messages rather than a broken build
exchange-latency-bad:
	rm -rf $(EXCHANGE_BUILD)/bad
	mkdir -p $(EXCHANGE_BUILD)/bad
	cp -r rtl $(EXCHANGE_BUILD)/bad/rtl
	patch -s -p1 -d $(EXCHANGE_BUILD)/bad < $(EXCHANGE_BAD_PATCH)
	@bash tests/exchange/run.sh $(EXCHANGE_BUILD)/bad/rtl $(EXCHANGE_BUILD)/bad $(EXCHANGE_ARGUMENTS) \
	  > $(EXCHANGE_BUILD)/bad/check.log 2>&1; \
	status=$$?; cat $(EXCHANGE_BUILD)/bad/check.log; \
	if [ $$status -eq 0 ]; then echo "FAIL: exchange-latency-bad: the check passed on $(EXCHANGE_BAD_PATCH)"; exit 1; fi; \
	if ! grep -qE '^  error: cycle [0-9]+: message from tile [0-9]+ to tile [0-9]+ .* took [0-9]+ cycles' $(EXCHANGE_BUILD)/bad/check.log; then \
	  echo "FAIL: exchange-latency-bad: the check failed for another reason"; exit 1; fi; \
	echo "PASS: exchange-latency-bad: the check fails on $(EXCHANGE_BAD_PATCH) as it must"

# the centre's clear one cycle after the tiles' last window cycle, expected to fail
EXCHANGE_CLEAR_PATCH ?= tests/cases/exchange_clear_late.patch

exchange-clear-bad:
	rm -rf $(EXCHANGE_BUILD)/clear
	mkdir -p $(EXCHANGE_BUILD)/clear
	cp -r rtl $(EXCHANGE_BUILD)/clear/rtl
	patch -s -p1 -d $(EXCHANGE_BUILD)/clear < $(EXCHANGE_CLEAR_PATCH)
	@bash tests/exchange/run.sh $(EXCHANGE_BUILD)/clear/rtl $(EXCHANGE_BUILD)/clear $(EXCHANGE_ARGUMENTS) \
	  > $(EXCHANGE_BUILD)/clear/check.log 2>&1; \
	status=$$?; grep -E '^(  )?error|^FAIL|^PASS' $(EXCHANGE_BUILD)/clear/check.log | head -5; \
	if [ $$status -eq 0 ]; then echo "FAIL: exchange-clear-bad: the check passed on $(EXCHANGE_CLEAR_PATCH)"; exit 1; fi; \
	if ! grep -qE 'error: cycle [0-9]+: centre clear' $(EXCHANGE_BUILD)/clear/check.log; then \
	  echo "FAIL: exchange-clear-bad: the check failed for another reason"; exit 1; fi; \
	echo "PASS: exchange-clear-bad: the check fails on $(EXCHANGE_CLEAR_PATCH) as it must"
