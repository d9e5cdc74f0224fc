# tile 8's clock leaf buffer four times as slow, 45 ps more at FF in run r17, so that the tile's registers, already among the latest of the die, come out that much later
set_timing_derate -early -cell_delay 4.0 [get_cells clk_tiles_leaf_tile_8__fec_tile]
set_timing_derate -late -cell_delay 4.0 [get_cells clk_tiles_leaf_tile_8__fec_tile]
