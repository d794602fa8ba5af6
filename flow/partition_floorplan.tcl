# -----------------------------------------------------------------------------
# partition_floorplan.tcl    Outline, macros, pins and taps of lsdm_part
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_netlist
read_constraints
set block [ord::get_db_block]

# =============================================================================
# Outline from the synthesized area
# =============================================================================

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set swap_from [lindex $scan_swap 0]
set swap_to   [lindex $scan_swap 1]

set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]

  # Scan flops are larger, and the outline is sized for them
  set name [$master getName]
  if {[string first $swap_from $name] == 0} {
    set twin [[ord::get_db] findMaster [string map [list $swap_from $swap_to] $name]]
    set cell_area [expr {$cell_area + [master_area $twin] - [master_area $master]}]
    incr flops
  }
}
set tie_area [expr {ceil(double($flops) / $scan_tie_group) \
  * [master_area [[ord::get_db] findMaster $tie_low_cell]]}]
set cell_area [expr {$cell_area + $tie_area}]

# Taps depend on the outline, so the area is solved twice
set tap_master [[ord::get_db] findMaster $tap_cell]
set row_height [microns [$tap_master getHeight]]
set tap_area   0.0
for {set round 0} {$round < 2} {incr round} {
  set core_area [expr {($cell_area + $tap_area + $macro_area) / $utilization}]
  set core_width  [snap_nearest [expr {sqrt($core_area / $aspect)}] $outline_step_x]
  set core_height [snap_nearest [expr {$core_area / $core_width}] $outline_step_y]
  set rows [expr {round($core_height / $row_height)}]
  set taps_per_row [expr {ceil($core_width / (2.0 * $tap_distance)) + 2}]
  set tap_area [expr {$rows * $taps_per_row * [master_area $tap_master]}]
}

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_llx   $core_margin
set core_lly   $core_margin
set core_urx   [expr {$core_margin + $core_width}]
set core_ury   [expr {$core_margin + $core_height}]

puts [format "Outline: cells %.1f um2 (%d flops), macros %.1f um2, core %.2f x %.2f um" \
  $cell_area $flops $macro_area $core_width $core_height]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source [file join [file dirname [info script]] tracks.tcl]

# =============================================================================
# Macros by master and data flow
# =============================================================================

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Registers behind the address pins of a macro, through plain logic
proc address_registers {macro} {
  set registers [dict create]
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[string match {addr_in*} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
        dict set registers [$inst getName] 1
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [dict keys $registers]
}

proc overlap_share {list_a list_b} {
  set union [lsort -unique [concat $list_a $list_b]]
  if {[llength $union] == 0} {
    return 0.0
  }
  set common [expr {[llength $list_a] + [llength $list_b] - [llength $union]}]
  return [expr {double($common) / [llength $union]}]
}

foreach inst [$block getInsts] {
  if {[string match *_$withdrawn_shape [[$inst getMaster] getName]]} {
    error "Floorplan: the $withdrawn_shape shape is withdrawn, and [$inst getName] uses it"
  }
}

# The two composition banks are read together, so they share their address
# registers. The interval table is addressed by the step counter.
set tables [macros_of $table_master]
set reorder_banks [macros_of $reorder_master]
if {[llength $tables] != 3 || [llength $reorder_banks] != 2} {
  error "Floorplan: expected three $table_master and two $reorder_master"
}
set best -1.0
foreach {first second} {0 1 0 2 1 2} {
  set share [overlap_share [address_registers [lindex $tables $first]] \
                           [address_registers [lindex $tables $second]]]
  if {$share > $best} {
    set best $share
    set pair [list $first $second]
  }
}
if {$best <= 0.0} {
  error "Floorplan: no two $table_master share address registers"
}
set composition_banks [list [lindex $tables [lindex $pair 0]] [lindex $tables [lindex $pair 1]]]
foreach index {0 1 2} {
  if {$index ni $pair} {
    set interval_table [lindex $tables $index]
  }
}
puts [format "Macros: composition %s, interval %s (address share %.2f)" \
  [lmap inst $composition_banks {$inst getName}] [$interval_table getName] $best]

# Macro pins lie on M4 along the west edge. The composition banks stand on
# the west side mirrored in Y, so their pins face east toward the lanes. The
# interval table and the reorder banks stand on the east side unrotated,
# facing west. Each column is flush with the north corner.
# Macros of a column stand apart by both their halos. Abutted, the lowest
# pin of the upper macro, 48 nm above its edge, could not be reached without
# breaking M4 spacing to the lower macro's obstruction.
proc place_column {macros orientation edge x_edge y_top gap} {
  set y $y_top
  foreach macro $macros {
    set master [$macro getMaster]
    set width  [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set y [expr {$y - $height}]
    set x [expr {$edge eq "west" ? $x_edge : $x_edge - $width}]
    place_macro -macro_name [$macro getName] -location [list $x $y] \
      -orientation $orientation -exact
    $macro setPlacementStatus FIRM
    set y [expr {$y - $gap}]
  }
}

set macro_gap [expr {2 * $macro_halo_y}]
place_column $composition_banks MY west $core_llx $core_ury $macro_gap
place_column [concat [list $interval_table] $reorder_banks] R0 east $core_urx $core_ury $macro_gap

foreach macro [concat $composition_banks [list $interval_table] $reorder_banks] {
  odb::dbBox_create $macro [dbu $macro_halo_x] [dbu $macro_halo_y] \
    [dbu $macro_halo_x] [dbu $macro_halo_y]
}

# =============================================================================
# Taps
# =============================================================================

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# =============================================================================
# Pins on the spine edge
# =============================================================================

# The partition is placed R0 in the north row and MX in the south row, so
# this edge faces the spine in both. The groups follow the spine's data flow:
# block words arrive from the splitter in the west, amplitudes leave for the
# assembler in the east, and the register port feeds the centre.
#
# The pins of a group are spread evenly over its share of the edge, one M5
# track each. Left to the pin placer, each bus gathered into a few microns
# (64 amplitude pins in 6 um), and the top's global route overflowed where
# those wires met the spine.
set pin_layer [[ord::get_db_tech] findLayer [lindex $pin_layers 0]]
set tracks [[$block findTrackGrid $pin_layer] getGridX]
set pin_width [microns [$pin_layer getWidth]]
set used_tracks {}
foreach group $pin_groups {
  set from  [expr {$core_llx + [lindex $group 0] * $core_width}]
  set to    [expr {$core_llx + [lindex $group 1] * $core_width}]
  set ports {}
  foreach pattern [lrange $group 2 end] {
    foreach port [get_ports $pattern] {
      lappend ports [get_full_name $port]
    }
  }
  set step [expr {($to - $from) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set target [dbu [expr {$from + ($index + 0.5) * $step}]]
    set track [lsearch -sorted -integer -bisect $tracks $target]
    while {[lindex $tracks $track] in $used_tracks} {
      incr track
    }
    lappend used_tracks [lindex $tracks $track]
    place_pin -pin_name $port -layer [$pin_layer getName] \
      -location [list [microns [lindex $tracks $track]] 0] \
      -pin_size [list $pin_width $pin_length] -force_to_die_boundary
    incr index
  }
  puts [format "Floorplan: %d pins from x %.2f to %.2f, %.3f um apart" [llength $ports] $from $to $step]
}

run_hook partition_floorplan
save_stage 1_floorplan
