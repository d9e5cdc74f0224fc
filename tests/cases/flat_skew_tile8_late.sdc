# tile 8's clock leaf buffer eight times as slow, about 110 ps more at FF, so that the tile's registers come out past the skew bar wherever the other sinks lie; four times, 45 ps in run r17, no longer reached the bar once run r20 had balanced the top's groups
set_timing_derate -early -cell_delay 8.0 [get_cells clk_tiles_leaf_tile_8__fec_tile]
set_timing_derate -late -cell_delay 8.0 [get_cells clk_tiles_leaf_tile_8__fec_tile]
