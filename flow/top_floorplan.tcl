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
# Spine regions
# =============================================================================

# The splitter stands at the west end of the spine beside the stream input,
# the assembler at the east end beside the output, and the register port,
# crossings and reset synchronizers at the centre above the middle channel.
# The placer keeps all other cells out of a region, so each is only as long
# as its own cells need at the region utilization.
set spine_llx $core_llx
set spine_urx $core_urx
set spine_middle [expr {($channel_llx + $channel_urx) / 2}]
foreach region_spec $spine_regions {
  lassign $region_spec name anchor
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getRegion] ne "NULL" || [$master isBlock]} {
      continue
    }
    foreach pattern [lrange $region_spec 2 end] {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        break
      }
    }
  }
  if {[llength $members] == 0} {
    error "Floorplan: no cell matches the spine region $name"
  }
  set length [expr {max($spine, $area / ($spine * $region_utilization))}]
  switch $anchor {
    west   {set from $spine_llx}
    east   {set from [expr {$spine_urx - $length}]}
    centre {set from [expr {$spine_middle - $length / 2}]}
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [dbu $from] [dbu $spine_lly] [dbu [expr {$from + $length}]] [dbu $spine_ury]
  foreach inst $members {
    $region addInst $inst
  }
  puts [format "Floorplan: spine region %s, %d cells of %.1f um2 in %.1f um from x %.1f" \
    $name [llength $members] $area $length $from]
}

# =============================================================================
# Taps
# =============================================================================

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $partition_halo -halo_width_y $partition_halo \
  -row_min_width $row_min_width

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
# The register port, clocks, resets and scan come from the south edge into
# the middle channel.
set spine_range [format "%.3f-%.3f" $spine_lly $spine_ury]
set_io_pin_constraint -pin_names [port_names $west_ports] -region left:$spine_range
set_io_pin_constraint -pin_names [port_names $east_ports] -region right:$spine_range
set_io_pin_constraint -pin_names [port_names $south_ports] -region [format "bottom:%.3f-%.3f" \
  [expr {$channel_llx - $pin_south_spread}] [expr {$channel_urx + $pin_south_spread}]]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance $pin_min_distance -min_distance_in_tracks -exclude top:*

run_hook top_floorplan
save_stage 1_floorplan
