# METAL bit 0 taken from its tie-high cell
s/metal_low\[0\]};/metal_high[0]};/
