# KIT bits 1 and 3 swapped in the read data
s/= {revision_metal, 4'd0, revision_kit};/= {revision_metal, 4'd0, revision_kit[1], revision_kit[2], revision_kit[3], revision_kit[0]};/
