# A placed tile with every LVT cell swapped for its SLVT twin, which the SLVT
# share of flow/check/design.tcl must refuse.
source flow/load.tcl
load_design 4_1_global
set db [ord::get_db]
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_L $name]} {
    set twin [$db findMaster [string range $name 0 end-1]SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}

file mkdir $out/bad_slvt
write_db $out/bad_slvt/4_1_global.odb
