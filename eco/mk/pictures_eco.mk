# release 1.1 pictures for the documents: the spare groups and the REVISION patch highlighted on the dimmed layouts
PICTURE_WIDTH ?= 640
ECO_PICTURE_BUILD ?= build/pictures_eco
ECO_PICTURE_LANE_DEF ?= build/eco/dsr_lane/final.def
ECO_PICTURE_TOP_DEF ?= build/eco/isabela_dsr/final.def
ECO_PICTURE_TOP_VIEWS ?= build/eco/isabela_dsr/views

# the gui waits for input after an error, so a time limit guards the session
ECO_PICTURE_RUN = QT_QPA_PLATFORM=offscreen timeout -k 10 600 openroad -gui -no_init -no_splash -threads 4

# close view of the top, the spine around the register file and the south channel, in um
ECO_PICTURE_TOP_ZOOM ?= 1150 650 1900 1250

# the gui session ends with status 0 even after an error, so the files are looked for
define eco_picture_written
	@test -s $(1) -a -s $(basename $(1))_cells.png -a -s $(basename $(1))_patch.png -a -s $(basename $(1)).mvg || { rm -f $(1); echo "pictures-eco: no picture $(1) or overlay, see $(@D)/logs/spares_picture.log" >&2; exit 1; }
endef

eco_picture_env = PROJECT_ROOT=$(CURDIR) PICTURE_WIDTH=$(PICTURE_WIDTH) TMPDIR=/tmp

.PHONY: pictures-eco
pictures-eco: doc/images/dsr_lane_1.1.png doc/images/isabela_dsr_1.1.png doc/images/isabela_dsr_1.1_zoom.png

$(ECO_PICTURE_BUILD)/dsr_lane/spares.png: $(ECO_PICTURE_LANE_DEF) eco/flow/common/picture_spares.tcl
	$(call stage_run,dsr_lane,$(@D),$(eco_picture_env) DESIGN=dsr_lane,spares_picture,PICTURE_DEF=$< PICTURE=$@ $(ECO_PICTURE_RUN) eco/flow/common/picture_spares.tcl)
	$(call eco_picture_written,$@)

$(ECO_PICTURE_BUILD)/isabela_dsr/spares.png: $(ECO_PICTURE_TOP_DEF) $(ECO_PICTURE_TOP_VIEWS)/dsr_lane.lef eco/flow/common/picture_spares.tcl
	$(call stage_run,isabela_dsr,$(@D),$(eco_picture_env) DESIGN=isabela_dsr BLOCK_VIEW_DIR=$(ECO_PICTURE_TOP_VIEWS),spares_picture,PICTURE_DEF=$< PICTURE=$@ PICTURE_ZOOM="$(ECO_PICTURE_TOP_ZOOM)" $(ECO_PICTURE_RUN) eco/flow/common/picture_spares.tcl)
	$(call eco_picture_written,$@)
	$(call eco_picture_written,$(basename $@)_zoom.png)

$(ECO_PICTURE_BUILD)/isabela_dsr/spares_zoom.png: $(ECO_PICTURE_BUILD)/isabela_dsr/spares.png
	$(call eco_picture_written,$@)

# the layout is dimmed, the spare cells brightened and the patch cells drawn white under the boxes and
# the legend, which are drawn at the small size so that they stay sharp
eco_small_picture = convert $(1) -fill black -colorize 60% \
	  \( $(basename $(1))_cells.png -level 0%,50% \) -compose lighten -composite \
	  \( $(basename $(1))_patch.png -threshold 1% \) -compose lighten -composite \
	  -resize $(PICTURE_WIDTH)x -strip -compose over -font DejaVu-Sans -pointsize 11 -draw "$$(cat $(basename $(1)).mvg)" -colors 64 $(2)

doc/images/dsr_lane_1.1.png: $(ECO_PICTURE_BUILD)/dsr_lane/spares.png
	@mkdir -p $(@D)
	$(call eco_small_picture,$<,$@)

doc/images/isabela_dsr_1.1.png: $(ECO_PICTURE_BUILD)/isabela_dsr/spares.png
	@mkdir -p $(@D)
	$(call eco_small_picture,$<,$@)

doc/images/isabela_dsr_1.1_zoom.png: $(ECO_PICTURE_BUILD)/isabela_dsr/spares_zoom.png
	@mkdir -p $(@D)
	$(call eco_small_picture,$<,$@)
