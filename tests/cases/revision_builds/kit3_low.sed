# KIT bit 3 held at 0 in the read data
s/= {revision_metal, 4'd0, revision_kit};/= {revision_metal, 4'd0, 1'b0, revision_kit[2:0]};/
