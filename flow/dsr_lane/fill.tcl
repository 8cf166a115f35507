# metal and device fill of the lane, and what the top keeps clear around it, derived in doc/floorplan.rst

# keep-outs, in um
set fill_macro_halo 2.0
set fill_edge_band 3.0
set fill_pin_band 10.0
set fill_block_band 2.0

# the top's TopMetal2 stripes in lane coordinates, the same in all four lanes
set stripe_first 17.01
set stripe_pitch 37.8
set stripe_width 5.0

# room on each side of a stripe, TM2Fil.c and a margin
set stripe_clearance 4.0

# The top's router keeps TM2.b (2 um) from an obstruction, and its wires need TM2Fil.c (3 um) from
# the fill, so each obstruction reaches 1 um past the fill below it.
set stripe_obstruction_overlap 1.0
