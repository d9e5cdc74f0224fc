# a small picture of a placed or routed database, for the records
runs/%_placed.png: build/flow/%/4_place.odb flow/picture/layout_png.py flow/picture/write_def.tcl
	DATABASE=$< DEF=build/flow/$*/4_place.def openroad -threads 2 -no_init -no_splash -exit flow/picture/write_def.tcl > build/flow/$*/logs/picture.log 2>&1
	$(PYTHON_EXE) flow/picture/layout_png.py build/flow/$*/4_place.def $@ $(if $(filter baddeck_fec,$*),build/flow/fec_tile/fec_tile.lef)
