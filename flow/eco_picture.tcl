# -----------------------------------------------------------------------------
# eco_picture.tcl    The spine around the ECO's cells
# -----------------------------------------------------------------------------

read_lef $::env(LAYOUT_TECH_LEF)
foreach lef [concat $::env(LAYOUT_CELL_LEFS) $::env(LAYOUT_MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_PICTURE_DEF)

# Only the wires of the nets that the ECO routed are drawn. They are taken
# off the others in this session alone, which writes no database.
set channel [open $::env(LAYOUT_PICTURE_NETS)]
set routed [dict create]
foreach name [split [string trim [read $channel]] \n] {
  dict set routed $name 1
}
close $channel
foreach net [[ord::get_db_block] getNets] {
  if {![dict exists $routed [$net getName]] && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

save_image -width 1200 -area $::env(LAYOUT_PICTURE_AREA) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  $::env(LAYOUT_PICTURE)
