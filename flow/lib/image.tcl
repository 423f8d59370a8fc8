# ===========================================================================
# image.tcl  Layout picture of a placed level
# ===========================================================================

read_db $::env(ODB_FILE)
save_image -width 1600 $::env(IMAGE_FILE)
