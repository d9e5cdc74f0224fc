include = "signoff/fec_tile.limits.toml"
design = "designs/fec_tile.json"

[files]
synth = "build/flow/fec_tile/1_synth.v"
odb = "build/flow/fec_tile/6_final.odb"
gds = "build/flow/fec_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fec_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_tile.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the RTL's flops and are stitched after placement"
