# Release 1.1: the released top with the hot-pixel mask added by the ECO
# stage, with the top's own settings
include flow/tse_top/config.mk

export ECO_REPORT = build/tse_top_pixel_mask/eco.txt
export ECO_REMOVED_FILL = build/tse_top_pixel_mask/removed_fill.txt

# Repair on the extracted routes aims further than the flow's 0.1 ns, since
# its own estimate read the new read-data paths 0.08 ns better than the
# final extraction. The released top's paths all have more than 0.2 ns.
export ROUTED_SETUP_MARGIN = 0.2
