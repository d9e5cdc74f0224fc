FLOW_BUILD ?= build/flow
FLAT_OUT ?= build/flat
FLAT_THREADS ?= 2
FLAT_JOBS ?= 1
FLAT_SDC ?= constraints/baddeck_fec.sdc
FLAT_RUNS := func_SS func_FF shift_SS shift_FF

FLAT_TOP := $(FLOW_BUILD)/baddeck_fec
FLAT_TILE := $(FLOW_BUILD)/fec_tile
FLAT_DESIGN := $(FLAT_OUT)/design/flat
STA = sta -threads $(FLAT_THREADS) -no_init -no_splash -exit

.PHONY: flat-timing flat-timing-bad flat-spef-bad $(FLAT_RUNS:%=flat-timing-%)

# one flat netlist and SPEF, shared by every session
$(FLAT_DESIGN).spef: $(FLAT_TOP)/6_final.v $(FLAT_TOP)/6_final.spef $(FLAT_TILE)/6_final.v $(FLAT_TILE)/6_final.spef flow/check/flat_merge.py
	@mkdir -p $(@D)
	@/usr/bin/time -f "flat: merge %e s, %M kB" -o $(@D)/merge.time \
	  python3 flow/check/flat_merge.py --top-netlist $(FLAT_TOP)/6_final.v --tile-netlist $(FLAT_TILE)/6_final.v \
	    --top-spef $(FLAT_TOP)/6_final.spef --tile-spef $(FLAT_TILE)/6_final.spef --out $(FLAT_DESIGN) \
	  > $(@D)/merge.log 2>&1 || { cat $(@D)/merge.log; echo "check: FAIL flat merge, see $(@D)/merge.log"; rm -f $@; exit 1; }
	@grep "^flat_merge" $(@D)/merge.log; cat $(@D)/merge.time

# $(1) output stem, $(2) mode, $(3) corner, $(4) SDC overlay, $(5) SPEF if not the merged one
define flat_session
	@mkdir -p $(dir $(1))
	@env SIGNOFF_MODE=$(2) CORNER=$(3) FLAT_NETLIST=$(FLAT_DESIGN).v FLAT_SPEF=$(or $(5),$(FLAT_DESIGN).spef) \
	  SDC=$(FLAT_SDC) SDC_OVERLAY=$(4) RESULT=$(1) \
	  /usr/bin/time -f "flat: $(2) $(3) %e s, %M kB" -o $(1).time \
	  $(STA) flow/check/flat_timing.tcl > $(1).log 2>&1; status=$$?; \
	grep -E "^check" $(1).log || { tail -n 20 $(1).log; echo "check: FAIL $(2) $(3), no result, see $(1).log"; }; \
	cat $(1).time; exit $$status
endef

$(FLAT_RUNS:%=flat-timing-%): flat-timing-%: $(FLAT_DESIGN).spef
	$(call flat_session,$(FLAT_OUT)/$*,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),)

# every session runs even when one fails, and the target fails if any does
flat-timing: $(FLAT_DESIGN).spef
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(FLAT_JOBS) -f flow/check/flat.mk FLOW_BUILD=$(FLOW_BUILD) FLAT_OUT=$(FLAT_OUT) \
	  $(FLAT_RUNS:%=flat-timing-%) || status=1; \
	for run in $(FLAT_RUNS); do \
	  if [ -f $(FLAT_OUT)/$$run.txt ]; then sed "s/^/$$run: /" $(FLAT_OUT)/$$run.txt; \
	  else echo "check: FAIL $$run wrote no table"; status=1; fi; \
	done; \
	exit $$status

# the check must refuse the clock at 1.2 GHz in func at SS, and tile 8
# clocked about 110 ps late in func at FF, past the skew bar
flat-timing-bad: $(FLAT_DESIGN).spef
	@if $(MAKE) --no-print-directory -f flow/check/flat.mk FLOW_BUILD=$(FLOW_BUILD) FLAT_OUT=$(FLAT_OUT)/bad \
	    FLAT_DESIGN=$(FLAT_DESIGN) flat-timing-bad-session; then \
	  echo "flat-timing-bad: the check passed a clock at 1.2 GHz"; exit 1; \
	else \
	  echo "flat-timing-bad: the check refused the clock at 1.2 GHz, as it must"; \
	fi
	@if $(MAKE) --no-print-directory -f flow/check/flat.mk FLOW_BUILD=$(FLOW_BUILD) FLAT_OUT=$(FLAT_OUT)/bad \
	    FLAT_DESIGN=$(FLAT_DESIGN) flat-skew-bad-session; then \
	  echo "flat-timing-bad: the check passed tile 8 clocked late at FF"; exit 1; \
	elif grep -q "^check: FAIL func FF, clk skew .* at FF$$" $(FLAT_OUT)/bad/skew_func_FF.log; then \
	  echo "flat-timing-bad: the check refused tile 8 clocked late at FF on the skew bar, as it must"; \
	else \
	  echo "flat-timing-bad: the check failed, but not on the skew bar at FF, see $(FLAT_OUT)/bad/skew_func_FF.log"; exit 1; \
	fi

.PHONY: flat-timing-bad-session flat-skew-bad-session
flat-timing-bad-session:
	$(call flat_session,$(FLAT_OUT)/func_SS,func,SS,tests/cases/flat_period_833ps.sdc)

flat-skew-bad-session:
	$(call flat_session,$(FLAT_OUT)/skew_func_FF,func,FF,tests/cases/flat_skew_tile8_late.sdc)

# the check must refuse a coupling capacitor on a missing net
# Only a refusal by the SPEF reader rule counts, because the session may fail on slack as well.
FLAT_SPEF_BAD := $(FLAT_OUT)/spef_bad/flat.spef

$(FLAT_SPEF_BAD): $(FLAT_DESIGN).spef tests/cases/flat_spef_missing_net.py
	@mkdir -p $(@D)
	@python3 tests/cases/flat_spef_missing_net.py --spef $< --out $@ || { rm -f $@; exit 1; }

flat-spef-bad: $(FLAT_SPEF_BAD)
	@if $(MAKE) --no-print-directory -f flow/check/flat.mk FLOW_BUILD=$(FLOW_BUILD) FLAT_OUT=$(FLAT_OUT) \
	    FLAT_DESIGN=$(FLAT_DESIGN) flat-spef-bad-session; then \
	  echo "flat-spef-bad: the check passed a SPEF with a coupling capacitor on a missing net"; exit 1; \
	elif grep -q "^check: FAIL .*read_spef .*warnings or errors" $(FLAT_OUT)/spef_bad/func_SS.log; then \
	  echo "flat-spef-bad: the check refused the coupling capacitor on a missing net, as it must"; \
	else \
	  echo "flat-spef-bad: the check failed, but not on the SPEF reader's warning, see $(FLAT_OUT)/spef_bad/func_SS.log"; exit 1; \
	fi

.PHONY: flat-spef-bad-session
flat-spef-bad-session:
	$(call flat_session,$(FLAT_OUT)/spef_bad/func_SS,func,SS,,$(FLAT_SPEF_BAD))
