# -----------------------------------------------------------------------------
# views_picture.tcl    Picture of a routed layout from its DEF
# -----------------------------------------------------------------------------

read_lef $::env(LAYOUT_TECH_LEF)
foreach lef [concat $::env(LAYOUT_CELL_LEFS) $::env(LAYOUT_MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_PICTURE_DEF)

# Cells, macros and signal wires, without the supply grid or fill
set width 1600
if {[info exists ::env(LAYOUT_PICTURE_WIDTH)]} {
  set width $::env(LAYOUT_PICTURE_WIDTH)
}
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  $::env(LAYOUT_PICTURE)
