# platform
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# the first threshold gives the flops, the tie cells and the clock buffers
set vt_flavors {LVT RVT SLVT}
set vt_tags {L R SL}
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

set corner_roles {SS slow TT typical FF fast}

proc liberty_files {corner} {
  global lib_dir vt_flavors
  set files {}
  foreach vt $vt_flavors {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
    }
    lappend files {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
  }
  return $files
}

# macros
set sram fakeram7_256x256
set sram_lef $platform/lef/$sram.lef
set sram_lib $lib_dir/$sram.lib
set tile fec_tile

# synthesis
set clock_period 1000
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load 3.9
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set feedthrough_buffer {BUFx2_ASAP7_75t_L A Y}
set slvt_limit 0.25

# ABC maps to LVT and to SLVT at a higher weighted area, so that SLVT stays on
# the paths that need it. RVT comes later, by slack, where power is recovered.
set vt_weights {LVT 1.00 SLVT 1.50}

# scan
set scan_twin {DFFHQN SDFH DFFLQN SDFL}
set tile_chains 4
set top_chains 9
set scan_band 5.0

# floorplan
set tile_utilization 0.58
set tile_inset 1.08
set die_aspect 1.2
set channel 12.0
set array_margin 6.0
set band_height 96.0
set strip_height 12.0
set top_inset 0.54
set sram_gap 16.0
set macro_halo 1.08
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_depth 0.2

# signal routing layers, with M1 for cell pins and rails only
set tile_layers {M2 M5}
set top_layers {M2 M7}

# power grid
set rail_width 0.018
set tile_strap_width 0.12
set tile_strap_pitch 2.976
set top_strap_width 0.12
set top_strap_pitch 10.8
set mesh_width 1.6
set mesh_pitch 10.0
set bump_pitch 50.0
set bump_pad 16.0

# placement
set max_fanout 24
set tile_density 0.70
set top_density 0.60
set timing_corner SS

# targets held by flow/check/floorplan.tcl, where the first pattern that matches a port gives its edge
set tile_pin_sides {north {word_* flip_*} east {exchange_*} south {*}}
set top_pin_sides {north {s_axis_* m_axis_*} south {*}}
set tile_pin_layers {M4 M5}
set utilization_tolerance 2.0
set aspect_tolerance 0.01
set asynchronous_inputs {rst_n presetn}
