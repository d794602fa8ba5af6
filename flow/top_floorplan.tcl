# -----------------------------------------------------------------------------
# top_floorplan.tcl    Outline, partitions, pins and taps of lsdm_top
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_netlist
read_constraints
set block [ord::get_db_block]

# =============================================================================
# Partitions and the top's own area
# =============================================================================

proc trailing_index {name} {
  if {![regexp {([0-9]+)[^0-9]*$} $name match index]} {
    error "Floorplan: no index in partition name $name"
  }
  return $index
}

set partitions {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match *_$withdrawn_shape [$master getName]]} {
    error "Floorplan: the $withdrawn_shape shape is withdrawn, and [$inst getName] uses it"
  }
  if {[$master getName] eq $partition_master} {
    lappend partitions [list [trailing_index [$inst getName]] $inst]
    continue
  }
  if {[$master isBlock]} {
    error "Floorplan: unexpected macro [$inst getName] ([$master getName]) in the top"
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set partitions [lmap pair [lsort -integer -index 0 $partitions] {lindex $pair 1}]
if {[llength $partitions] != 2 * $partition_columns} {
  error "Floorplan: expected [expr {2 * $partition_columns}] partitions, found [llength $partitions]"
}

set partition [[lindex $partitions 0] getMaster]
set partition_width  [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]

# =============================================================================
# Outline
# =============================================================================

# Two rows of partitions around a horizontal spine. The spine is the
# planned height, or taller where the top's cells would crowd it.
set channel [snap_down $channel_width $partition_step_x]
set core_width [expr {$partition_columns * $partition_width + ($partition_columns - 1) * $channel}]
set spine [expr {max($spine_height, $cell_area / ($spine_utilization * $core_width))}]
set spine [snap_nearest $spine $partition_step_y]
set core_height [expr {2 * $partition_height + $spine}]

set core_llx $core_margin
set core_lly $south_margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_width  [expr {$core_urx + $core_margin}]
set die_height [expr {$core_ury + $core_margin}]

puts [format "Outline: die %.2f x %.2f um (%.2f:1), spine %.2f um, channels %.3f um, top cells %.1f um2" \
  $die_width $die_height [expr {$die_width / $die_height}] $spine $channel $cell_area]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source [file join [file dirname [info script]] tracks.tcl]

# =============================================================================
# Partitions
# =============================================================================

# The north row stands unrotated and the south row mirrored about X, so the
# pins of every partition face the spine and keep their west-to-east order.
set spine_lly [expr {$core_lly + $partition_height}]
set spine_ury [expr {$spine_lly + $spine}]
for {set index 0} {$index < [llength $partitions]} {incr index} {
  set column [expr {$index % $partition_columns}]
  set x [expr {$core_llx + $column * ($partition_width + $channel)}]
  if {$index < $partition_columns} {
    set y $spine_ury
    set orientation R0
  } else {
    set y $core_lly
    set orientation MX
  }
  set inst [lindex $partitions $index]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [dbu $partition_halo] [dbu $partition_halo] \
    [dbu $partition_halo] [dbu $partition_halo]
}

# The register port feeds the spine through the channel between the two
# middle partitions of the south row.
set middle [expr {$partition_columns / 2}]
set channel_llx [expr {$core_llx + $middle * $partition_width + ($middle - 1) * $channel}]
set channel_urx [expr {$channel_llx + $channel}]

# =============================================================================
# Reserved M7 tracks
# =============================================================================

# A thin obstruction on the centre line of every reserved track keeps the
# router and the pins off it, while wires on the tracks beside it keep their
# normal spacing. The grid's vias on those tracks are refused when the
# obstruction has the full track width.
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set grid  [$block findTrackGrid $layer]
set half_width [expr {[dbu $reserved_width] / 2}]
set reserved 0
set tracks [$grid getGridX]
for {set index $reserved_phase} {$index < [llength $tracks]} {incr index $reserved_period} {
  set x [lindex $tracks $index]
  odb::dbObstruction_create $block $layer [expr {$x - $half_width}] 0 \
    [expr {$x + $half_width}] [dbu $die_height]
  incr reserved
}
puts "Floorplan: $reserved reserved $reserved_layer tracks"

# =============================================================================
# Spine edges
# =============================================================================

# Every partition pin is reached across the spine's two long edges, where the
# wires turn from the spine's horizontal tracks into the pins. Soft
# blockages along both edges keep the placer's cells out of that band, and
# repair may still use it. The top's own logic is placed by its connections,
# with no region: the splitter toward the west, the register port above the
# middle channel and the assembler toward the east.
foreach {lly ury} [list $spine_lly [expr {$spine_lly + $spine_edge_band}] \
                        [expr {$spine_ury - $spine_edge_band}] $spine_ury] {
  set blockage [odb::dbBlockage_create $block [dbu $core_llx] [dbu $lly] [dbu $core_urx] [dbu $ury]]
  $blockage setSoft
}

# =============================================================================
# Taps
# =============================================================================

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $partition_halo -halo_width_y $partition_halo \
  -row_min_width $row_min_width

# =============================================================================
# Clock entry rows
# =============================================================================

# The clock pins are about 130 um of wire from the tree's branches in the
# spine, and the channels have no rows, so nothing could buffer that wire.
# Two groups of a few rows in the middle channel, each row with a tap of its
# own, take the clock trees' roots (at the foot, near the pins) and the
# buffers of their trunks (halfway up). A blockage keeps every cell out of
# them until the tree is built, because logic placed there crowded the
# channel's mouth.
set entry_llx [expr {$channel_llx + $partition_halo}]
set entry_urx [expr {$channel_urx - $partition_halo}]
set site_master [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
set entry_llx [expr {ceil($entry_llx / $site_width - 1e-9) * $site_width}]
set sites [expr {int(floor(($entry_urx - $entry_llx) / $site_width + 1e-9))}]
set tap_master [[ord::get_db] findMaster $tap_cell]
set trunk_first [expr {2 * round($partition_height / $row_height / 4)}]
foreach {group first} [list ENTRY 0 TRUNK $trunk_first] {
  for {set index $first} {$index < $first + $entry_rows} {incr index} {
    set y [expr {$core_lly + $index * $row_height}]
    set orientation [expr {$index % 2 ? "MX" : "R0"}]
    set name ${group}_ROW_[expr {$index - $first}]
    odb::dbRow_create $block $name $site_master [dbu $entry_llx] [dbu $y] \
      $orientation HORIZONTAL $sites [$site_master getWidth]
    set tap [odb::dbInst_create $block $tap_master ${group}_TAP_[expr {$index - $first}]]
    $tap setOrient $orientation
    $tap setLocation [dbu $entry_llx] [dbu $y]
    $tap setPlacementStatus FIRM
  }
  set lly [expr {$core_lly + $first * $row_height}]
  odb::dbBlockage_create $block [expr {[dbu $entry_llx] + [$tap_master getWidth]}] [dbu $lly] \
    [dbu $entry_urx] [dbu [expr {$lly + $entry_rows * $row_height}]]
  puts [format "Floorplan: %d clock %s rows of %.3f um at x %.3f, y %.3f" $entry_rows \
    [string tolower $group] [expr {$sites * $site_width}] $entry_llx $lly]
}

# =============================================================================
# Pins
# =============================================================================

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# The stream input enters the spine from the west and leaves it in the east.
# The register port, clocks, resets and the top's own scan chains come from
# the south edge into the middle channel.
set spine_range [format "%.3f-%.3f" $spine_lly $spine_ury]
set_io_pin_constraint -pin_names [port_names $west_ports] -region left:$spine_range
set_io_pin_constraint -pin_names [port_names $east_ports] -region right:$spine_range

# The scan ports of each partition stand on the south edge below its column,
# level with the partition's own scan pins, and reach them on M7 over the
# south partition. Brought through the middle channel, their 192 wires
# crowded the south margin and the spine's lower edge.
set scan_low  {}
set scan_high {}
foreach mterm [$partition getMTerms] {
  if {![string match scan_* [$mterm getName]] || [$mterm getName] eq "scan_en"} {
    continue
  }
  set box [$mterm getBBox]
  lappend scan_low  [microns [$box xMin]]
  lappend scan_high [microns [$box xMax]]
}
set scan_low  [tcl::mathfunc::min {*}$scan_low]
set scan_high [tcl::mathfunc::max {*}$scan_high]

set column_scan_ports {}
for {set column 0} {$column < $partition_columns} {incr column} {
  set names {}
  foreach inst [list [lindex $partitions $column] [lindex $partitions [expr {$column + $partition_columns}]]] {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![string match scan_in* $pin] && ![string match scan_out* $pin]} {
        continue
      }
      set ports [[$iterm getNet] getBTerms]
      if {[llength $ports] != 1} {
        error "Floorplan: [$inst getName]/$pin does not reach exactly one top port"
      }
      lappend names [[lindex $ports 0] getName]
    }
  }
  set x [microns [[[lindex $partitions $column] getBBox] xMin]]
  set from [expr {$x + $scan_low - $scan_pin_spread}]
  set to   [expr {$x + $scan_high + $scan_pin_spread}]
  set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" $from $to]
  lappend column_scan_ports {*}$names
  puts [format "Floorplan: %d scan ports below column %d, x %.1f to %.1f" [llength $names] $column $from $to]
}

set middle_ports {}
foreach name [port_names $south_ports] {
  if {$name ni $column_scan_ports} {
    lappend middle_ports $name
  }
}
set_io_pin_constraint -pin_names $middle_ports -region [format "bottom:%.3f-%.3f" \
  [expr {$channel_llx - $pin_south_spread}] [expr {$channel_urx + $pin_south_spread}]]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance $pin_min_distance -min_distance_in_tracks -exclude top:*

run_hook top_floorplan
save_stage 1_floorplan
