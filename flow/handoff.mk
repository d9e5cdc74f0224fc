HANDOFF := build/handoff
HANDOFF_LEVELS := $(TILE) $(TOP)

.PHONY: handoff handoff-check handoff-bad

handoff_names = $(addprefix $(1),.gds .lef .v .spef $(MODES:%=_%.sdc) $(VIEW_CORNERS:%=_%.lib))
handoff_files = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(1)/$(level)/,$(call handoff_names,$(level))))

# $(1) level, $(2) its flow folder, $(3) its final views, $(4) the views that the top reads
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(2)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/$(1).v: $(2)/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/$(1).spef: $(2)/6_final.spef
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/$(1).lef: $(3)/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/$(1)_%.lib: $(3)/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

# the SDC of one mode as OpenSTA resolves it on the final layout, a session each
$(HANDOFF)/$(1)/$(1)_%.sdc: $(2)/6_final.odb $(2)/6_final.spef constraints/$(1).sdc flow/handoff_sdc.tcl $(4)
	@mkdir -p $$(@D) $(HANDOFF)/logs
	@echo "handoff: $(1) $$* SDC"
	@env DESIGN=$(1) OUT=$(2) SDC=constraints/$(1).sdc SIGNOFF_MODE=$$* HANDOFF_SDC=$$@.tmp \
	  /usr/bin/time -f "handoff: $(1) $$* SDC %e s, %M kB" -o $(HANDOFF)/logs/$(1)_$$*_sdc.time \
	  $$(OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF)/logs/$(1)_$$*_sdc.log 2>&1 \
	  || { tail -n 20 $(HANDOFF)/logs/$(1)_$$*_sdc.log; rm -f $$@.tmp; echo "handoff: $(1) $$* SDC failed"; exit 1; }
	@mv $$@.tmp $$@
	@cat $(HANDOFF)/logs/$(1)_$$*_sdc.time
endef

$(eval $(call handoff_level,$(TILE),$(TILE_OUT),$(TILE_FINAL),))
$(eval $(call handoff_level,$(TOP),$(TOP_OUT),$(TOP_FINAL),$(TILE_FINAL_VIEWS)))

handoff: $(call handoff_files,$(HANDOFF))
	@$(MAKE) --no-print-directory handoff-check

# every file present, not empty, and naming its own design
HANDOFF_CHECKED ?= $(HANDOFF)
handoff-check:
	@status=0; \
	for file in $(call handoff_files,$(HANDOFF_CHECKED)); do \
	  level=$$(basename $$(dirname $$file)); \
	  if [ ! -s $$file ]; then echo "handoff: FAIL missing $$file"; status=1; continue; fi; \
	  case $$file in \
	    *.lef) grep -q "^MACRO $$level\$$" $$file ;; \
	    *.lib) grep -Eq "cell \(\"?$$level\"?\)" $$file ;; \
	    *.v) grep -q "^module $$level\b" $$file ;; \
	    *.sdc) grep -q "^create_clock" $$file ;; \
	  esac || { echo "handoff: FAIL $$file is not a view of $$level"; status=1; }; \
	done; \
	[ $$status -eq 0 ] && echo "handoff: $(HANDOFF_LEVELS:%=$(HANDOFF_CHECKED)/%) complete"; \
	exit $$status

# The check must refuse a folder with the files of tests/cases/handoff_incomplete.txt
# left out or taken from the other level, and name each of them.
HANDOFF_BAD := $(HANDOFF)/bad
handoff-bad: $(call handoff_files,$(HANDOFF)) tests/cases/handoff_incomplete.txt
	@rm -rf $(HANDOFF_BAD)
	@for file in $(call handoff_files,$(HANDOFF)); do \
	  mkdir -p $(HANDOFF_BAD)/$$(basename $$(dirname $$file)); \
	  ln -s $(CURDIR)/$$file $(HANDOFF_BAD)/$${file#$(HANDOFF)/}; \
	done
	@grep -v "^#" tests/cases/handoff_incomplete.txt | while read -r path source; do \
	  rm -f $(HANDOFF_BAD)/$$path; \
	  [ -z "$$source" ] || ln -s $(CURDIR)/$(HANDOFF)/$$source $(HANDOFF_BAD)/$$path; \
	done
	@if $(MAKE) --no-print-directory handoff-check HANDOFF_CHECKED=$(HANDOFF_BAD) > $(HANDOFF_BAD)/check.log 2>&1; then \
	  cat $(HANDOFF_BAD)/check.log; echo "handoff-bad: the check passed an incomplete folder"; exit 1; \
	fi; \
	cat $(HANDOFF_BAD)/check.log; \
	for path in $$(grep -v "^#" tests/cases/handoff_incomplete.txt | cut -d" " -f1); do \
	  grep -q "FAIL.* $(HANDOFF_BAD)/$$path" $(HANDOFF_BAD)/check.log \
	    || { echo "handoff-bad: the check did not name $$path"; exit 1; }; \
	done; \
	echo "handoff-bad: the check refused the incomplete folder, as it must"

# figures of the integration notes: power by part, and the top's Liberty arcs
# at the stream and APB ports against flat timing of the same ports
INTEGRATION := build/integration
POWER_RUNS ?= build/signoff/$(TOP) build/signoff/$(TILE)

.PHONY: integration-figures power-split port-arcs

power-split:
	@mkdir -p $(INTEGRATION)
	python3 flow/power_split.py --top $(word 1,$(POWER_RUNS)) --tile $(word 2,$(POWER_RUNS)) > $(INTEGRATION)/power.txt
	@cat $(INTEGRATION)/power.txt

# one flat session a corner, about 8 GB each, so FF waits for SS
$(INTEGRATION)/flat_FF.tsv: | $(INTEGRATION)/flat_SS.tsv
$(INTEGRATION)/flat_%.tsv: $(FLAT_DESIGN).spef flow/port_arcs.tcl
	@mkdir -p $(@D)
	@env CORNER=$* FLAT_NETLIST=$(FLAT_DESIGN).v FLAT_SPEF=$(FLAT_DESIGN).spef RESULT=$(INTEGRATION)/flat_$* \
	  /usr/bin/time -f "port arcs: flat $* %e s, %M kB" -o $(INTEGRATION)/flat_$*.time \
	  $(STA) flow/port_arcs.tcl > $(INTEGRATION)/flat_$*.log 2>&1 \
	  || { tail -n 20 $(INTEGRATION)/flat_$*.log; rm -f $@; echo "port arcs: flat $* failed"; exit 1; }
	@cat $(INTEGRATION)/flat_$*.time

port-arcs: $(INTEGRATION)/flat_SS.tsv $(INTEGRATION)/flat_FF.tsv $(TOP_FINAL_VIEWS) flow/port_arcs.py
	python3 flow/port_arcs.py --views $(TOP_FINAL) --flat $(INTEGRATION) > $(INTEGRATION)/port_arcs.txt
	@cat $(INTEGRATION)/port_arcs.txt

integration-figures: power-split port-arcs
