# KIT and METAL swapped in the read data
s/= {revision_metal, 4'd0, revision_kit};/= {revision_kit, 4'd0, revision_metal};/
