include = "signoff/fec_tile.limits.toml"
design = "designs/fec_tile.json"

[files]
synth = "build/flow/fec_tile/1_synth.v"
odb = "build/flow/fec_tile/6_final.odb"
gds = "build/flow/fec_tile/6_final.gds"

# one tile alone, its exchange input driven from a script
[[extra_bench]]
top = "fec_tile_tb"
files = ["tb/fec_tile_tb.sv"]
plusargs = ["+case=tile_tracker", "+case=tile_standback"]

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

# port budgets of the tile, derived from the top's pipeline (see the constraints document)
[[timing.port]]
name = ["exchange_out_*"]
output_pct = [0.0, 75.0]

[[timing.port]]
name = ["scan_en", "test_mode"]
input_pct = [0.0, 70.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no reset synchronizer or test multiplexer, so nothing inside reads test_mode; the port stays so that the tile's test interface matches the top's"
