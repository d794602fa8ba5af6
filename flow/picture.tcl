# -----------------------------------------------------------------------------
# picture.tcl    Layout picture from a DEF
# -----------------------------------------------------------------------------

read_lef $::env(LAYOUT_TECH_LEF)
foreach lef [concat $::env(LAYOUT_CELL_LEFS) $::env(LAYOUT_MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_PICTURE_DEF)

# Cells, macros and their halos, without wires or the supply grid
set width 1600
if {[info exists ::env(LAYOUT_PICTURE_WIDTH)]} {
  set width $::env(LAYOUT_PICTURE_WIDTH)
}
save_image -width $width \
  -display_option {Layers/* false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(LAYOUT_PICTURE)
