# KIT bit 2 and METAL bit 2 swapped in the read data
s/= {revision_metal, 4'd0, revision_kit};/= {revision_metal[3], revision_kit[2], revision_metal[1:0], 4'd0, revision_kit[3], revision_metal[2], revision_kit[1:0]};/
