`verilator_config

// The tile is verilated once as its own model. Flattened, sixteen copies of
// its clock tree take the top's conversion past half an hour.
hier_block -module "fec_tile"
