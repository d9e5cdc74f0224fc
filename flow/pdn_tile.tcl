source flow/load.tcl
load_design 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# rails on M1 and M2, straps on M5, which are the tile's supply pins
set_voltage_domain -name Core -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains Core -pins M5
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $tile_strap_width -spacing [expr {$tile_strap_pitch / 2 - $tile_strap_width}] \
  -pitch $tile_strap_pitch -offset [expr {$tile_strap_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

check_supply
write_db $out/3_pdn.odb
