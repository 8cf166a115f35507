# METAL bits 1 and 3 swapped in the read data
s/= {revision_metal, 4'd0, revision_kit};/= {revision_metal[1], revision_metal[2], revision_metal[3], revision_metal[0], 4'd0, revision_kit};/
