# METAL bit 2 held at 0 in the read data
s/= {revision_metal, 4'd0, revision_kit};/= {revision_metal[3], 1'b0, revision_metal[1:0], 4'd0, revision_kit};/
