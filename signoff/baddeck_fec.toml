include = "signoff/baddeck_fec.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/baddeck_fec/1_synth.v"
odb = "build/flow/baddeck_fec/6_final.odb"
gds = "build/flow/baddeck_fec/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/baddeck_fec.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/baddeck_fec.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fec_tile"
lef = "build/flow/fec_tile/final/fec_tile.lef"
gds = "build/flow/fec_tile/6_final.gds"
lib = { slow = "build/flow/fec_tile/final/fec_tile_slow.lib", fast = "build/flow/fec_tile/final/fec_tile_fast.lib", typical = "build/flow/fec_tile/final/fec_tile_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the RTL's flops and are stitched after placement"
