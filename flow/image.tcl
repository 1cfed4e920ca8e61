# ----------------------------------------------------------------------------
# image.tcl : layout picture of the final database
# ----------------------------------------------------------------------------

read_db $::env(BUILD_DIR)/final.odb
save_image -resolution 0.15 $::env(BUILD_DIR)/final.png
