# a small picture of a placed or routed database, for the records
runs/%_placed.png: build/flow/%/4_place.odb flow/picture/layout_png.py flow/picture/write_def.tcl
	DATABASE=$< DEF=build/flow/$*/4_place.def openroad -threads 2 -no_init -no_splash -exit flow/picture/write_def.tcl > build/flow/$*/logs/picture.log 2>&1
	$(PYTHON_EXE) flow/picture/layout_png.py build/flow/$*/4_place.def $@ $(if $(filter baddeck_fec,$*),build/flow/fec_tile/fec_tile.lef)

# plan of the top by module, read from the final def as it stands, so that the
# running flow is never asked to rebuild it
TOP_PLAN_DEF ?= $(TOP_OUT)/6_final.def
TOP_PLAN_TILE_LEF ?= $(TILE_OUT)/final/$(TILE).lef

.PHONY: top-picture
top-picture:
	@test -n "$(RUN)" || { echo "top-picture: name the run for the caption, e.g. RUN=r09"; exit 1; }
	$(PYTHON_EXE) flow/picture/top_plan.py $(TOP_PLAN_DEF) runs/top_plan.png --run $(RUN) \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef --lef $(TOP_PLAN_TILE_LEF)
