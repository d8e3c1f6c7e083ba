# ==============================================================================
# picture.tcl - picture of the placed layout
# ==============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(LAYOUT_DIR)/placed.def

# Cells and macros, without the supply straps over them
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(LAYOUT_DIR)/placed.png

