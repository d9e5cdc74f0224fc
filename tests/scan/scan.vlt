`verilator_config

// The tile is verilated once as its own model. Flattened, sixteen copies of
// its clock tree took the top's conversion past half an hour.
hier_block -module "fec_tile"
