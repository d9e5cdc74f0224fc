XPROP_BUILD ?= build/xprop
XPROP_CASES ?= tests/cases
XPROP_PCLK_OFFSETS ?= 3.3 9.7
XPROP_BAD_PATCH ?= tests/cases/xprop_apb_busy_no_reset.patch

.PHONY: xprop xprop-bad

xprop:
	bash tests/xprop/run.sh rtl $(XPROP_BUILD)/good $(XPROP_CASES) "$(XPROP_PCLK_OFFSETS)"

# expected to fail, and for unknown outputs rather than a broken build
xprop-bad:
	rm -rf $(XPROP_BUILD)/bad
	mkdir -p $(XPROP_BUILD)/bad
	cp -r rtl $(XPROP_BUILD)/bad/rtl
	patch -s -p1 -d $(XPROP_BUILD)/bad < $(XPROP_BAD_PATCH)
	@bash tests/xprop/run.sh $(XPROP_BUILD)/bad/rtl $(XPROP_BUILD)/bad $(XPROP_CASES) "$(XPROP_PCLK_OFFSETS)" \
	  > $(XPROP_BUILD)/bad/check.log 2>&1; \
	status=$$?; cat $(XPROP_BUILD)/bad/check.log; \
	if [ $$status -eq 0 ]; then echo "FAIL: xprop-bad: the check passed on $(XPROP_BAD_PATCH)"; exit 1; fi; \
	if ! grep -q '^FAIL: xprop: unknown control outputs' $(XPROP_BUILD)/bad/check.log || \
	   ! grep -qE '^  unknown (m_axis_tvalid|m_axis_tlast|pready|pslverr) ' $(XPROP_BUILD)/bad/check.log; then \
	  echo "FAIL: xprop-bad: the check failed for another reason"; exit 1; fi; \
	echo "PASS: xprop-bad: the check fails on $(XPROP_BAD_PATCH) as it must"
