# ============================================================================
# picture.tcl : layout picture of the placed port
# ============================================================================

read_db $::env(STAGE_DIR)/3_place.odb

# Supply nets hidden, so the cells and pins stay visible. At 0.2 um a pixel
# the picture stays under 300 kB.
file mkdir $::env(STAGE_RUNS)
save_image -resolution 0.2 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(STAGE_RUNS)/$::env(STAGE_LEVEL)_place.png
