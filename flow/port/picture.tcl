# ============================================================================
# picture.tcl : layout picture of the placed or the routed port
# ============================================================================

# PICTURE_STAGE is place (3_place.odb, the default) or final (6_final.odb)
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
read_db $::env(STAGE_DIR)/[dict get {place 3_place final 6_final} $stage].odb

# Supply nets hidden, so the cells and pins stay visible. At 0.2 um a pixel
# the picture stays under 300 kB.
file mkdir $::env(STAGE_RUNS)
save_image -resolution 0.2 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(STAGE_RUNS)/$::env(STAGE_LEVEL)_$stage.png
