# METAL bit 1 held at 1 in the read data
s/= {revision_metal, 4'd0, revision_kit};/= {revision_metal[3:2], 1'b1, revision_metal[0], 4'd0, revision_kit};/
