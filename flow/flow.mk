FLOW_BUILD := build/flow
THREADS ?= 6
# Each level's stages run at fixed thread counts, so that a rebuild repeats
# the recorded run. THREADS=N on the command line overrides them all.
TILE_PLACE_THREADS ?= 8
TILE_THREADS ?= 4
TILE_ROUTE_THREADS ?= 8
TOP_THREADS ?= 12
TILE := fec_tile
TOP := baddeck_fec
TILE_OUT := $(FLOW_BUILD)/$(TILE)
TOP_OUT := $(FLOW_BUILD)/$(TOP)
VIEW_CORNERS := slow typical fast

RTL_FILES := rtl/fec_pkg.sv $(filter-out rtl/fec_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_COMMON := flow/settings.tcl flow/load.tcl
TOOLS := $(shell yosys -V; openroad -version)

OPENROAD = openroad -threads $(THREADS) -no_init -no_splash -exit
# Yosys caches the merged Liberty of ABC under TMPDIR by file name only, so a
# run keeps a fresh one of its own, or it maps with another run's weighted areas
YOSYS = env TMPDIR=$(@D)/tmp yosys

.PHONY: flow flow-ci flow-check-bad FORCE \
  tile-synth tile-floorplan tile-pdn tile-global tile-place tile-views tile-check \
  top-synth top-floorplan top-pdn top-global top-place top-check

flow: tile-views top-place

# A stage reruns when the hash of its inputs changes, and only then: each
# .hash file is rewritten only when its content differs.
define hash_inputs
	@mkdir -p $(@D)/logs
	@hash=$$( { sha256sum $(1); echo "$(TOOLS) $(2)"; } | sha256sum | cut -c1-16 ); \
	if [ "$$(cat $@ 2>/dev/null)" != "$$hash" ]; then echo $$hash > $@; fi
endef

# $(1) stage name and $(2) command, with the run time and peak memory logged
define run_stage
	@echo "flow: $(DESIGN) $(1)"
	@/usr/bin/time -f "flow: $(DESIGN) $(1) %e s, %M kB" -o $(@D)/logs/$(1).time \
	  $(2) > $(@D)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(@D)/logs/$(1).log; echo "flow: $(DESIGN) $(1) failed, see $(@D)/logs/$(1).log"; exit 1; }
	@cat $(@D)/logs/$(1).time
endef

export THREADS RTL_FILES
# the top reads the views of the routed tile
export TILE_VIEWS := $(TILE_OUT)/final
$(TILE_OUT)/% tile-check: export DESIGN := $(TILE)
$(TOP_OUT)/% top-check: export DESIGN := $(TOP)
$(TILE_OUT)/% tile-check: export OUT := $(TILE_OUT)
$(TOP_OUT)/% top-check: export OUT := $(TOP_OUT)
$(TILE_OUT)/% tile-check: export SDC := constraints/$(TILE).sdc
$(TOP_OUT)/% top-check: export SDC := constraints/$(TOP).sdc
$(TILE_OUT)/% tile-check: export PINS := constraints/$(TILE).pins
$(TOP_OUT)/% top-check: export PINS := constraints/$(TOP).pins
$(TILE_OUT)/%: THREADS = $(TILE_THREADS)
$(addprefix $(TILE_OUT)/,2_floorplan.odb 3_pdn.odb 4_1_global.odb 4_place.odb): THREADS = $(TILE_PLACE_THREADS)
$(TILE_OUT)/5_3_route.odb: THREADS = $(TILE_ROUTE_THREADS)
$(TOP_OUT)/%: THREADS = $(TOP_THREADS)

# tile
$(TILE_OUT)/1_synth.hash: FORCE
	$(call hash_inputs,$(RTL_FILES) flow/synth.tcl flow/abc.script flow/settings.tcl,$(TILE))
$(TILE_OUT)/1_synth.v: $(TILE_OUT)/1_synth.hash
	@rm -rf $(@D)/tmp && mkdir -p $(@D)/tmp
	$(call run_stage,1_synth,$(YOSYS) -c flow/synth.tcl)

$(TILE_OUT)/2_floorplan.hash: $(TILE_OUT)/1_synth.v FORCE
	$(call hash_inputs,$< $(FLOW_COMMON) flow/floorplan_tile.tcl flow/scan_swap.tcl flow/pin_file.tcl $(PINS) $(SDC))
$(TILE_OUT)/2_floorplan.odb: $(TILE_OUT)/2_floorplan.hash
	$(call run_stage,2_floorplan,$(OPENROAD) flow/floorplan_tile.tcl)

$(TILE_OUT)/3_pdn.hash: $(TILE_OUT)/2_floorplan.odb FORCE
	$(call hash_inputs,$< $(FLOW_COMMON) flow/pdn_tile.tcl)
$(TILE_OUT)/3_pdn.odb: $(TILE_OUT)/3_pdn.hash
	$(call run_stage,3_pdn,$(OPENROAD) flow/pdn_tile.tcl)

$(TILE_OUT)/4_1_global.hash: $(TILE_OUT)/3_pdn.odb FORCE
	$(call hash_inputs,$< $(FLOW_COMMON) flow/place_global.tcl flow/scan_stitch.tcl $(SDC))
$(TILE_OUT)/4_1_global.odb: $(TILE_OUT)/4_1_global.hash
	$(call run_stage,4_1_global,$(OPENROAD) flow/place_global.tcl)

$(TILE_OUT)/4_place.hash: $(TILE_OUT)/4_1_global.odb FORCE
	$(call hash_inputs,$< $(FLOW_COMMON) flow/place_detail.tcl $(SDC))
$(TILE_OUT)/4_place.odb: $(TILE_OUT)/4_place.hash
	$(call run_stage,4_place,$(OPENROAD) flow/place_detail.tcl)

# views of the placed tile, one corner a session
$(TILE_OUT)/views.hash: $(TILE_OUT)/4_place.odb FORCE
	$(call hash_inputs,$< $(FLOW_COMMON) flow/views.tcl $(SDC))
$(TILE_OUT)/$(TILE).lef: $(TILE_OUT)/views.hash
	$(call run_stage,views_lef,$(OPENROAD) flow/views.tcl)
$(TILE_OUT)/$(TILE)_%.lib: $(TILE_OUT)/views.hash
	$(call run_stage,views_$*,env VIEW_CORNER=$* $(OPENROAD) flow/views.tcl)

# top
$(TOP_OUT)/1_synth.hash: FORCE
	$(call hash_inputs,$(RTL_FILES) flow/synth.tcl flow/abc.script flow/settings.tcl,$(TOP))
$(TOP_OUT)/1_synth.v: $(TOP_OUT)/1_synth.hash
	@rm -rf $(@D)/tmp && mkdir -p $(@D)/tmp
	$(call run_stage,1_synth,$(YOSYS) -c flow/synth.tcl)

$(TOP_OUT)/2_floorplan.hash: $(TOP_OUT)/1_synth.v $(TILE_VIEWS)/$(TILE).lef $(TILE_VIEWS)/$(TILE)_slow.lib FORCE
	$(call hash_inputs,$(filter-out FORCE,$^) $(FLOW_COMMON) flow/floorplan_top.tcl flow/scan_swap.tcl flow/pin_file.tcl $(PINS) $(SDC))
$(TOP_OUT)/2_floorplan.odb: $(TOP_OUT)/2_floorplan.hash
	$(call run_stage,2_floorplan,$(OPENROAD) flow/floorplan_top.tcl)

$(TOP_OUT)/3_pdn.hash: $(TOP_OUT)/2_floorplan.odb FORCE
	$(call hash_inputs,$< $(FLOW_COMMON) flow/pdn_top.tcl)
$(TOP_OUT)/3_pdn.odb: $(TOP_OUT)/3_pdn.hash
	$(call run_stage,3_pdn,$(OPENROAD) flow/pdn_top.tcl)

$(TOP_OUT)/4_1_global.hash: $(TOP_OUT)/3_pdn.odb $(TILE_VIEWS)/$(TILE)_slow.lib FORCE
	$(call hash_inputs,$(filter-out FORCE,$^) $(FLOW_COMMON) flow/place_global.tcl flow/scan_stitch.tcl $(SDC))
$(TOP_OUT)/4_1_global.odb: $(TOP_OUT)/4_1_global.hash
	$(call run_stage,4_1_global,$(OPENROAD) flow/place_global.tcl)

$(TOP_OUT)/4_place.hash: $(TOP_OUT)/4_1_global.odb FORCE
	$(call hash_inputs,$< $(FLOW_COMMON) flow/place_detail.tcl $(SDC))
$(TOP_OUT)/4_place.odb: $(TOP_OUT)/4_place.hash
	$(call run_stage,4_place,$(OPENROAD) flow/place_detail.tcl)

# checks on a placed database, CHECK_STAGE by default after global placement
CHECK_STAGE ?= 4_1_global
export CHECK_STAGE
define run_checks
	@mkdir -p $(OUT)/logs
	@for check in design floorplan; do \
	  $(OPENROAD) flow/check/$$check.tcl > $(OUT)/logs/check_$${check}_$(CHECK_STAGE).log 2>&1; status=$$?; \
	  grep -E "^check" $(OUT)/logs/check_$${check}_$(CHECK_STAGE).log; \
	  [ $$status -eq 0 ] || { grep -E "ERROR|Error" $(OUT)/logs/check_$${check}_$(CHECK_STAGE).log; exit 1; }; \
	done
endef

tile-check: $(TILE_OUT)/$(CHECK_STAGE).odb
	$(run_checks)
top-check: $(TOP_OUT)/$(CHECK_STAGE).odb
	$(run_checks)

tile-synth: $(TILE_OUT)/1_synth.v
tile-floorplan: $(TILE_OUT)/2_floorplan.odb
tile-pdn: $(TILE_OUT)/3_pdn.odb
tile-global: $(TILE_OUT)/4_1_global.odb
tile-place: $(TILE_OUT)/4_place.odb
tile-views: $(TILE_OUT)/$(TILE).lef $(VIEW_CORNERS:%=$(TILE_OUT)/$(TILE)_%.lib)

top-synth: $(TOP_OUT)/1_synth.v
top-floorplan: $(TOP_OUT)/2_floorplan.odb
top-pdn: $(TOP_OUT)/3_pdn.odb
top-global: $(TOP_OUT)/4_1_global.odb
top-place: $(TOP_OUT)/4_place.odb

flow-ci: tile-global
	$(MAKE) --no-print-directory tile-check CHECK_STAGE=4_1_global

FORCE:

# the floorplan check must refuse a tile with a pin on the wrong edge and a plain
# flop, and one with two pins swapped against the pin file, and the design check
# one with too many SLVT cells
flow-check-bad: export DESIGN := $(TILE)
flow-check-bad: export SDC := constraints/$(TILE).sdc
flow-check-bad: export PINS := constraints/$(TILE).pins
flow-check-bad: $(TILE_OUT)/4_1_global.odb
	@mkdir -p $(TILE_OUT)/bad
	@OUT=$(TILE_OUT) $(OPENROAD) tests/cases/floorplan_bad.tcl > $(TILE_OUT)/bad/damage.log 2>&1
	@if OUT=$(TILE_OUT)/bad CHECK_STAGE=4_1_global $(OPENROAD) flow/check/floorplan.tcl > $(TILE_OUT)/bad/check.log 2>&1; then \
	  grep "^check" $(TILE_OUT)/bad/check.log; echo "flow-check-bad: the check passed a bad floorplan"; exit 1; \
	else \
	  grep "^check" $(TILE_OUT)/bad/check.log; echo "flow-check-bad: the check refused the bad floorplan, as it must"; \
	fi
	@mkdir -p $(TILE_OUT)/bad_pins
	@OUT=$(TILE_OUT) $(OPENROAD) tests/cases/pins_swapped.tcl > $(TILE_OUT)/bad_pins/damage.log 2>&1
	@OUT=$(TILE_OUT)/bad_pins CHECK_STAGE=4_1_global $(OPENROAD) flow/check/floorplan.tcl > $(TILE_OUT)/bad_pins/check.log 2>&1; \
	status=$$?; grep "^check" $(TILE_OUT)/bad_pins/check.log; \
	if [ $$status -ne 0 ] && grep -q "^check: FAIL .*the pin file has" $(TILE_OUT)/bad_pins/check.log; then \
	  echo "flow-check-bad: the check refused the swapped pins, as it must"; \
	else echo "flow-check-bad: the check passed a tile with swapped pins"; exit 1; fi
	@mkdir -p $(TILE_OUT)/bad_slvt
	@OUT=$(TILE_OUT) $(OPENROAD) tests/cases/slvt_bad.tcl > $(TILE_OUT)/bad_slvt/damage.log 2>&1
	@OUT=$(TILE_OUT)/bad_slvt CHECK_STAGE=4_1_global $(OPENROAD) flow/check/design.tcl > $(TILE_OUT)/bad_slvt/check.log 2>&1; \
	grep "^check" $(TILE_OUT)/bad_slvt/check.log; \
	if grep -q "^check: FAIL slvt" $(TILE_OUT)/bad_slvt/check.log; then \
	  echo "flow-check-bad: the design check refused the SLVT share, as it must"; \
	else echo "flow-check-bad: the design check passed a tile of SLVT cells"; exit 1; fi
