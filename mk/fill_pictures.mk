# Pictures of the release 1.6 levels: each whole layout, and a window of
# each top's GDS before and after the change, where a partition's east edge
# meets the channel and the spine (straps and fill on TopMetal1 and
# TopMetal2)
LEFS_tse_stripe_fill = $(LEFS_tse_stripe)
LEFS_tse_stripe_175_fill = $(LEFS_tse_stripe)
LEFS_tse_top_fill = $(FILL_LEFS_tse_top_fill)
LEFS_tse_top_175_fill = $(FILL_LEFS_tse_top_175_fill)
PICTURE_WIDTH_tse_stripe_fill = 500
PICTURE_WIDTH_tse_stripe_175_fill = 500
PICTURE_WIDTH_tse_top_fill = 1200
PICTURE_WIDTH_tse_top_175_fill = 1200
FILL_PICTURE_WINDOW = 960 240 1140 380

.PHONY: fill-pictures
fill-pictures: $(foreach level,$(FILL_LEVELS),runs/$(level)_layout.png) $(foreach level,$(FILL_TOPS),runs/$(level)_change.png)
pictures: fill-pictures

define fill_change_picture
runs/$(1)_change.png: build/$(FILL_START_$(1))/final.gds build/$(1)/final.gds scripts/fill_picture.py
	$(PYTHON_EXE) scripts/fill_picture.py $$@ --before build/$(FILL_START_$(1))/final.gds --after build/$(1)/final.gds \
	  --window $(FILL_PICTURE_WINDOW) --layers Metal5 TopMetal1 TopMetal2 > build/$(1)/change_picture.log 2>&1 \
	  || (tail -20 build/$(1)/change_picture.log; exit 1)
endef
$(foreach level,$(FILL_TOPS),$(eval $(call fill_change_picture,$(level))))
