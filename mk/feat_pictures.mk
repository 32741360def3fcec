# Pictures of the release 1.5 tops: each whole layout, and the spares and
# start cells of each change with the nets that it rerouted
LEFS_tse_top_feat_stage = $(LEFS_tse_top_stall_flag)
LEFS_tse_top_175_feat_stage = $(LEFS_tse_top_175)
PICTURE_WIDTH_tse_top_feat_stage = 1200
PICTURE_WIDTH_tse_top_175_feat_stage = 1200

.PHONY: feat-pictures
feat-pictures: $(foreach level,$(FEAT_LEVELS),runs/$(level)_layout.png runs/$(level)_change.png)
pictures: feat-pictures

# The 156.25 MHz top takes the layout rule of the 1.0 levels, as the 1.3 top
# does. The 175 MHz top is drawn as the 1.4 top is, with its spare clusters
# highlighted.
runs/tse_top_175_feat_stage_layout.png: build/tse_top_175_feat_stage/final.def scripts/eco_cells_image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< LEFS="$(LEFS_tse_top_175_feat_stage)" PNG=$@ WIDTH=$(PICTURE_WIDTH_tse_top_175_feat_stage) \
	  PATTERNS="spare_*" MARGIN=5000 \
	  openroad -gui -no_init -no_splash scripts/eco_cells_image.tcl > build/tse_top_175_feat_stage/picture.log 2>&1 \
	  || (tail -20 build/tse_top_175_feat_stage/picture.log; exit 1)
	test -s $@

# Each change has two parts on the spine, the load by the feature pins and
# REVISION by the read OR, about 2,000 um apart, so the window spans most of
# the spine and the picture is twice as wide as the 1.3 change's.
FEAT_CHANGE_WIDTH = 2400
define feat_change_picture
runs/$(1)_change.png: build/$(1)/final.def build/$(1)/rerouted_nets.txt flow/$(1)/connections.csv scripts/change_image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$$< LEFS="$$(LEFS_$(1))" PNG=$$@ WIDTH=$$(FEAT_CHANGE_WIDTH) \
	  TABLE=flow/$(1)/connections.csv NETS=build/$(1)/rerouted_nets.txt \
	  openroad -gui -no_init -no_splash scripts/change_image.tcl > build/$(1)/change_picture.log 2>&1 \
	  || (tail -20 build/$(1)/change_picture.log; exit 1)
	test -s $$@
endef
$(foreach level,$(FEAT_LEVELS),$(eval $(call feat_change_picture,$(level))))
