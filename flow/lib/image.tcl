# ===========================================================================
# image.tcl  Layout picture of a placed level
# ===========================================================================

read_db $::env(ODB_FILE)
save_image -width 1000 $::env(IMAGE_FILE)
