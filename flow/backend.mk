PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT = klayout -zz
SIGNOFF_JOBS ?= 6
# --release, --record or both for a release build
SIGNOFF_FLAGS ?=
BACKEND_COMMON := $(FLOW_COMMON) flow/backend.tcl
MODES := func shift

TILE_FINAL := $(TILE_OUT)/final
TILE_FINAL_VIEWS := $(TILE_FINAL)/$(TILE).lef $(VIEW_CORNERS:%=$(TILE_FINAL)/$(TILE)_%.lib) \
  $(VIEW_CORNERS:%=$(TILE_FINAL)/$(TILE)_%.clock)

.PHONY: tile-cts tile-grt tile-route tile-eco tile-final tile-final-views tile-final-check \
  top-cts top-grt top-route top-eco top-final top-final-views top-final-check signoff-run

# Stages from the clock tree to the layout, the same at both levels.
# $(1) is the level's folder, $(2) the files that only the top reads, $(3)
# the LEF and GDS files that the top's stream adds, and $(4) the top's own
# repairs on the routed database: names and supply strap ends, mended in
# place before extraction, then slew, the scan heads' clock and hold by
# threshold voltage, and hold buffers with ECO_HOLD=1.
define backend_stages
$(1)/5_1_cts.hash: $(1)/4_place.odb $(2) FORCE
	$$(call hash_inputs,$$(filter-out FORCE,$$^) $$(BACKEND_COMMON) flow/cts.tcl $$(SDC))
$(1)/5_1_cts.odb: $(1)/5_1_cts.hash
	$$(call run_stage,5_1_cts,$$(OPENROAD) flow/cts.tcl)

$(1)/5_2_grt.hash: $(1)/5_1_cts.odb $(2) FORCE
	$$(call hash_inputs,$$(filter-out FORCE,$$^) $$(BACKEND_COMMON) flow/global_route.tcl $(if $(4),flow/grt_slew.tcl) $$(SDC))
$(1)/5_2_grt.odb: $(1)/5_2_grt.hash
	$$(call run_stage,5_2_grt,$$(OPENROAD) flow/global_route.tcl)
	$(if $(4),$$(call run_stage,5_2_grt_slew,$$(OPENROAD) flow/grt_slew.tcl))

$(1)/5_3_route.hash: $(1)/5_2_grt.odb $(2) FORCE
	$$(call hash_inputs,$$(filter-out FORCE,$$^) $$(BACKEND_COMMON) flow/route.tcl $$(SDC))
$(1)/5_3_route.odb: $(1)/5_3_route.hash
	$$(call run_stage,5_3_route,$$(OPENROAD) flow/route.tcl)

# The top's mending step edits the routed database in place, so there the
# stage hashes the route's own hash in place of the database.
$(1)/5_4_eco.hash: $(1)/5_3_route.odb $(2) FORCE
	$$(call hash_inputs,$(if $(4),$(1)/5_3_route.hash,$(1)/5_3_route.odb) $(2) $$(BACKEND_COMMON) flow/extract.tcl flow/eco.tcl $(4) $$(SDC),$$(ECO_HOLD))
$(1)/5_4_eco.odb: $(1)/5_4_eco.hash
	$(if $(4),$$(call run_stage,5_4_eco_grid,$$(OPENROAD) flow/eco_grid.tcl))
	$$(call run_stage,5_4_extract,$$(OPENROAD) flow/extract.tcl)
	$$(call run_stage,5_4_eco,$$(OPENROAD) flow/eco.tcl)
	$(if $(4),$$(call run_stage,5_4_eco_slew,$$(OPENROAD) flow/eco_slew.tcl))
	$(if $(4),$$(call run_stage,5_4_eco_skew,$$(OPENROAD) flow/eco_skew.tcl))
	$(if $(4),$$(call run_stage,5_4_eco_hold,$$(OPENROAD) flow/eco_hold.tcl))

$(1)/6_final.hash: $(1)/5_4_eco.odb $(2) FORCE
	$$(call hash_inputs,$$(filter-out FORCE,$$^) $$(BACKEND_COMMON) flow/finish.tcl)
$(1)/6_final.odb: $(1)/6_final.hash
	$$(call run_stage,6_final,$$(OPENROAD) flow/finish.tcl)
# written with the database, so later stages depend on the database itself
$(1)/6_final.def $(1)/6_final.v $(1)/6_final.spef: $(1)/6_final.odb

$(1)/6_final.gds: $(1)/6_final.odb flow/stream.py $(3)
	$$(call run_stage,6_stream,$$(KLAYOUT) -rd design=$$(DESIGN) -rd def_file=$$(@D)/6_final.def \
	  -rd lef_files="$$(KIT_LEFS) $$(filter %.lef,$(3))" -rd gds_files="$$(KIT_GDS)" \
	  -rd block_gds="$$(filter %.gds,$(3))" -rd black_boxes="fakeram.*" \
	  -rd tech_file=$$(PLATFORM_DIR)/KLayout/asap7.lyt -rd out_file=$$@ -r flow/stream.py)

$(1)/final.png: $(1)/6_final.gds flow/picture.py
	$$(call run_stage,6_picture,$$(KLAYOUT) -rd gds=$$< -rd layers=$$(PLATFORM_DIR)/KLayout/asap7.lyp \
	  -rd out_file=$$@ -r flow/picture.py)

# timing after routing, one mode a session
$(1)/6_final_%.timing: $(1)/6_final.odb constraints/$(notdir $(1)).sdc flow/final_report.tcl $(2)
	$$(call run_stage,6_report_$$*,env SIGNOFF_MODE=$$* $$(OPENROAD) flow/final_report.tcl)
endef

$(eval $(call backend_stages,$(TILE_OUT),flow/clock_tile.tcl,))
$(eval $(call backend_stages,$(TOP_OUT),$(TILE_FINAL_VIEWS) flow/clock_top.tcl flow/scan_heads.tcl flow/clock_report.tcl,$(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(TILE_FINAL)/$(TILE).lef $(TILE_OUT)/6_final.gds,flow/eco_grid.tcl flow/eco_slew.tcl flow/eco_skew.tcl flow/eco_hold.tcl))

# views of the final tile, one corner a session
$(TILE_FINAL)/views.hash: $(TILE_OUT)/6_final.odb $(TILE_OUT)/6_final.spef FORCE
	$(call hash_inputs,$(TILE_OUT)/6_final.odb $(TILE_OUT)/6_final.spef $(BACKEND_COMMON) flow/final_views.tcl $(SDC))
$(TILE_FINAL)/$(TILE).lef: $(TILE_FINAL)/views.hash
	$(call run_stage,views_lef,$(OPENROAD) flow/final_views.tcl)
$(TILE_FINAL)/$(TILE)_%.lib: $(TILE_FINAL)/views.hash
	$(call run_stage,views_$*,env VIEW_CORNER=$* $(OPENROAD) flow/final_views.tcl)
$(TILE_FINAL)/$(TILE)_%.clock: $(TILE_FINAL)/$(TILE)_%.lib ;

# hand-off views of the final top, the same way
TOP_FINAL := $(TOP_OUT)/final
TOP_FINAL_VIEWS := $(TOP_FINAL)/$(TOP).lef $(VIEW_CORNERS:%=$(TOP_FINAL)/$(TOP)_%.lib)
$(TOP_FINAL)/views.hash: $(TOP_OUT)/6_final.odb $(TOP_OUT)/6_final.spef $(TILE_FINAL_VIEWS) FORCE
	$(call hash_inputs,$(filter-out FORCE,$^) $(BACKEND_COMMON) flow/final_views.tcl $(SDC))
$(TOP_FINAL)/$(TOP).lef: $(TOP_FINAL)/views.hash
	$(call run_stage,views_lef,$(OPENROAD) flow/final_views.tcl)
$(TOP_FINAL)/$(TOP)_%.lib: $(TOP_FINAL)/views.hash
	$(call run_stage,views_$*,env VIEW_CORNER=$* $(OPENROAD) flow/final_views.tcl)

# The design checks hold for the final database too. The floorplan checks
# hold the placed utilization, which the tree and the repairs have raised.
tile-final-check top-final-check: export CHECK_STAGE := 6_final
tile-final-check: export DESIGN := $(TILE)
tile-final-check: export OUT := $(TILE_OUT)
tile-final-check: export SDC := constraints/$(TILE).sdc
top-final-check: export DESIGN := $(TOP)
top-final-check: export OUT := $(TOP_OUT)
top-final-check: export SDC := constraints/$(TOP).sdc
define final_check
	@$(OPENROAD) flow/check/design.tcl > $(OUT)/logs/check_design_6_final.log 2>&1; status=$$?; \
	grep -E "^check" $(OUT)/logs/check_design_6_final.log; exit $$status
endef

# targets
define final_files
$(1)/6_final.gds $(1)/final.png $(MODES:%=$(1)/6_final_%.timing)
endef

tile-cts: $(TILE_OUT)/5_1_cts.odb
tile-grt: $(TILE_OUT)/5_2_grt.odb
tile-route: $(TILE_OUT)/5_3_route.odb
tile-eco: $(TILE_OUT)/5_4_eco.odb
tile-final: $(call final_files,$(TILE_OUT))
tile-final-views: $(TILE_FINAL_VIEWS)
tile-final-check: tile-final
	$(call final_check)

top-cts: $(TOP_OUT)/5_1_cts.odb
top-grt: $(TOP_OUT)/5_2_grt.odb
top-route: $(TOP_OUT)/5_3_route.odb
top-eco: $(TOP_OUT)/5_4_eco.odb
top-final: $(call final_files,$(TOP_OUT))
top-final-views: $(TOP_FINAL_VIEWS)
top-final-check: top-final
	$(call final_check)

# hold buffers of each level after each stage that adds them, by the pin they serve
HOLD_STAGES := 5_1_cts 5_2_grt 5_4_eco
.PHONY: tile-hold-buffers top-hold-buffers
tile-hold-buffers: $(HOLD_STAGES:%=$(TILE_OUT)/reports/hold_buffers_%.txt)
top-hold-buffers: $(HOLD_STAGES:%=$(TOP_OUT)/reports/hold_buffers_%.txt)
$(TILE_OUT)/reports/hold_buffers_%.txt: $(TILE_OUT)/%.odb flow/check/hold_buffers.tcl
	DATABASE=$< $(OPENROAD) flow/check/hold_buffers.tcl > $@.log 2>&1 && grep -v '^\[' $@.log > $@
$(TOP_OUT)/reports/hold_buffers_%.txt: $(TOP_OUT)/%.odb flow/check/hold_buffers.tcl
	DATABASE=$< $(OPENROAD) flow/check/hold_buffers.tcl > $@.log 2>&1 && grep -v '^\[' $@.log > $@

# sign-off of each level once it is built
.PHONY: signoff-tile signoff-top
signoff-tile: tile-final tile-final-views
	$(SIGNOFF) run signoff/$(TILE).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(TILE)
signoff-top: top-final top-final-views
	$(SIGNOFF) run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)

# both levels, the top even when the tile fails
signoff-run:
	@$(MAKE) --no-print-directory -k signoff-tile signoff-top

# The project's own checks on the final layout and the RTL, and their bad
# inputs. The layout's checks read the netlists as the flow left them.
CHECKS_RTL := xprop exchange-latency workload-figures-rtl
CHECKS_LAYOUT := tile-final-check top-final-check scan-tile scan-top flat-timing workload-figures-netlist
CHECKS_BAD_RTL := xprop-bad exchange-latency-bad exchange-clear-bad workload-figures-bad
CHECKS_BAD_LAYOUT := flow-check-bad scan-bad flat-timing-bad flat-spef-bad
.PHONY: checks checks-bad
checks: $(CHECKS_LAYOUT) $(CHECKS_RTL)
checks-bad: $(CHECKS_BAD_LAYOUT) $(CHECKS_BAD_RTL)

# Every part runs even when an earlier one fails. The tile's sign-off and
# the RTL's checks run beside the top's flow, each make at a fixed number of
# jobs. The top's sign-off then runs beside the layout's checks, as in run
# r20 (about 94 and 62 minutes), with no other sign-off run: the top's
# sign-off held 17.7 GB in one process when it was killed for memory beside
# the layout's checks and a second sign-off run. Under memory pressure the
# kernel takes the checks first (oom_score_adj 1000), which fails the make
# but leaves the sign-off's result standing.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory -j2 -k signoff-tile top-final top-final-views & flow=$$!; \
	$(MAKE) --no-print-directory -j2 -k $(CHECKS_RTL) $(CHECKS_BAD_RTL) || status=1; \
	wait $$flow || status=1; \
	$(MAKE) --no-print-directory -k signoff-top & top=$$!; \
	( echo 1000 > /proc/self/oom_score_adj; \
	  $(MAKE) --no-print-directory -j2 -k $(CHECKS_LAYOUT) $(CHECKS_BAD_LAYOUT) ) || status=1; \
	wait $$top || status=1; \
	exit $$status
