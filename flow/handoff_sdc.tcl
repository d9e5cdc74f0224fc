source flow/backend.tcl

# one mode a session, read as sign-off reads it, so that the reference pins of
# the port delays are the registers that sign-off picks
set mode $::env(SIGNOFF_MODE)
load_design 6_final
read_corners
foreach corner $corners {
  read_spef -corner $corner $out/6_final.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC)

write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC)
