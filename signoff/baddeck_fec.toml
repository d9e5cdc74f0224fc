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
hold = { scan_en = 0, "fec_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the RTL's flops and are stitched after placement, which also joins the tiles' scan inputs, tied low in the RTL, to the chains"

# crossings between pclk and clk (see the interface document, APB slave)
[[crossing]]
scheme = "synchroniser"
from = ["apb_slave.request_toggle", "register_file.response_toggle"]
reason = "request and acknowledge toggles of the APB handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset_sync.stage1", "core_reset_sync.stage2"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["apb_clk_reset_sync.stage1", "apb_clk_reset_sync.stage2", "apb_reset_sync.stage1", "apb_reset_sync.stage2"]
modes = ["func"]
reason = "APB reset, through its own synchronizer in the pclk domain and a second one into the clk domain"

[[crossing]]
scheme = "qualified"
from = ["apb_slave.request_address", "apb_slave.request_write", "apb_slave.request_wdata"]
to = ["register_file.control_passes", "register_file.response_error", "register_file.response_rdata"]
reason = "held from the request toggle to its acknowledge; the clk side reads them only once the synchronized request toggle differs from the last one seen"

[[crossing]]
scheme = "qualified"
from = ["register_file.response_rdata", "register_file.response_error"]
to = ["apb_slave.prdata", "apb_slave.pslverr"]
reason = "held from the acknowledge toggle until the next request; the pclk side reads them only once the synchronized acknowledge equals its request toggle"
