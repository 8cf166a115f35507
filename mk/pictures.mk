# small layout pictures for the documents, made from the flow's full-size ones
PICTURE_WIDTH ?= 640

.PHONY: pictures
pictures: doc/images/dsr_lane.png doc/images/isabela_dsr.png

doc/images/dsr_lane.png: build/dsr_lane/final.png
	@mkdir -p $(@D)
	convert $< -resize $(PICTURE_WIDTH)x -strip -colors 64 $@

doc/images/isabela_dsr.png: build/isabela_dsr/final.png
	@mkdir -p $(@D)
	convert $< -resize $(PICTURE_WIDTH)x -strip -colors 64 $@

# the 1.3 top, laid out anew around the 1.1 lanes
.PHONY: pictures-1.3
pictures-1.3: doc/images/isabela_dsr_1.3.png

doc/images/isabela_dsr_1.3.png: build/r13/isabela_dsr/final.png
	@mkdir -p $(@D)
	convert $< -resize $(PICTURE_WIDTH)x -strip -colors 64 $@
