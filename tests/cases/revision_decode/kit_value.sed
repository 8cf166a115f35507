# KIT bit 0 taken from its tie-low cell
s/kit_high\[0\]};/kit_low[0]};/
