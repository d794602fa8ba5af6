# -----------------------------------------------------------------------------
# eco_parity.tcl    Parity source register patched into the routed top
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source $::env(LAYOUT_ROUTE_SETTINGS)
source [file join [file dirname [info script]] eco_parity_settings.tcl]

read_db $::env(ECO_START)
read_tree_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $global_route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set block [ord::get_db_block]
set db    [ord::get_db]
set start_insts [$block getInsts]

# 1.0 dsp_clk flops, whose clock leaves and scan enable nets the new flops
# join
set start_flops {}
foreach inst $start_insts {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [string match $eco_clock_leaf_pattern [$clock getName]]} {
      lappend start_flops $inst
    }
  }
}

# =============================================================================
# Netlist lookups
# =============================================================================

# Names are given up to the register's suffix, brackets escaped as in the
# database
proc find_one {prefix} {
  set found {}
  set length [string length $prefix]
  foreach inst [$::block getInsts] {
    if {[string equal -length $length $prefix [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: $prefix matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is unconnected"
  }
  return $net
}

# Registers give only QN, the inverted state
proc register_qn {pattern} {
  return [pin_net [find_one $pattern] QN]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "eco: [$inst getName] has no output"
}

# A partition's parity pulse is taken where its repeaters end, at the input of
# the 1.0 OR tree into FLAGS, so the new flop shares the last wire.
proc parity_source_net {partition table} {
  set part [find_one "g_part\\\[$partition\\\].u_part"]
  set net [pin_net $part "cfg_parity\[$table\]"]
  set inverted 0
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "eco: [$net getName] has [llength $loads] loads"
    }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set net [output_of $inst]
    } elseif {[string match INV* $master]} {
      set net [output_of $inst]
      set inverted [expr {!$inverted}]
    } else {
      break
    }
  }
  if {$inverted} {
    error "eco: the parity pulse of partition $partition reaches [$net getName] inverted"
  }
  return $net
}

# =============================================================================
# Patch cells
# =============================================================================

set new_insts {}
set new_nets  {}
set touched_nets {}

proc add_cell {master name connections} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name"
  }
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    $iterm connect $net
    lappend ::touched_nets $net
  }
  lappend ::new_insts $inst
  return $inst
}

# Nets take their driver's name and a suffix, since the netlist readers of
# sign-off refuse a net and a cell of one name.
proc add_net {name} {
  set net [odb::dbNet_create $::block ${name}_net]
  if {$net eq "NULL"} {
    error "eco: cannot create net $name"
  }
  $net setSigType SIGNAL
  lappend ::new_nets $net
  return $net
}

# Existing registers
set armed_n      [register_qn {u_control.armed$}]
set request_n    [register_qn {u_control.u_request_sync.stage2$}]
set reg_reset_n  [register_qn {u_reset.u_reg_reset_seen.stage2$}]
set ack_n        [register_qn {u_control.ack$}]
set busy_n       [register_qn {u_control.table_busy$}]
set write_n      [register_qn {u_reg_port.hold_write$}]
set reset_n      [register_qn {u_reset.control_reset$}]
for {set bit 0} {$bit < 16} {incr bit} {
  set address_n($bit) [register_qn "u_reg_port.hold_addr\\\[$bit\\\]\$"]
  set wdata_n($bit)   [register_qn "u_reg_port.hold_wdata\\\[$bit\\\]\$"]
}

# Access decode: start of a register access to 0x0005
set running   [add_net eco_parity_running]
set idle      [add_net eco_parity_idle]
set zero_a    [add_net eco_parity_zero_a]
set zero_b    [add_net eco_parity_zero_b]
set zero_c    [add_net eco_parity_zero_c]
set zero_d    [add_net eco_parity_zero_d]
set ones      [add_net eco_parity_ones]
set selected  [add_net eco_parity_selected]
set read_n    [add_net eco_parity_read_n]
set write_sel_n [add_net eco_parity_write_n]
set write_sel [add_net eco_parity_write]

add_cell NOR2x1_ASAP7_75t_R eco_parity_running [list A $armed_n B $request_n Y $running]
add_cell AND3x1_ASAP7_75t_R eco_parity_idle [list A $reg_reset_n B $ack_n C $busy_n Y $idle]
add_cell AND4x1_ASAP7_75t_R eco_parity_zero_a \
  [list A $address_n(1) B $address_n(3) C $address_n(4) D $address_n(5) Y $zero_a]
add_cell AND4x1_ASAP7_75t_R eco_parity_zero_b \
  [list A $address_n(6) B $address_n(7) C $address_n(8) D $address_n(9) Y $zero_b]
add_cell AND4x1_ASAP7_75t_R eco_parity_zero_c \
  [list A $address_n(10) B $address_n(11) C $address_n(12) D $address_n(13) Y $zero_c]
add_cell AND2x2_ASAP7_75t_R eco_parity_zero_d [list A $address_n(14) B $address_n(15) Y $zero_d]
add_cell NOR2x1_ASAP7_75t_R eco_parity_ones [list A $address_n(0) B $address_n(2) Y $ones]
add_cell AND5x1_ASAP7_75t_R eco_parity_selected \
  [list A $zero_a B $zero_b C $zero_c D $zero_d E $ones Y $selected]
add_cell NAND3x1_ASAP7_75t_R eco_parity_read_n [list A $running B $idle C $selected Y $read_n]
add_cell OR2x2_ASAP7_75t_R eco_parity_write_n [list A $read_n B $write_n Y $write_sel_n]
add_cell INVx1_ASAP7_75t_R eco_parity_write [list A $write_sel_n Y $write_sel]

# FLAGS.unmapped holds its value on a write to 0x0005
set unmapped [find_one {u_control.flags\[4\]$}]
set unmapped_old [pin_net $unmapped D]
set unmapped_hold [add_net eco_parity_unmapped_hold]
set unmapped_next [add_net eco_parity_unmapped_next]
[$unmapped findITerm D] disconnect
add_cell NAND2x1_ASAP7_75t_R eco_parity_unmapped_hold \
  [list A $write_sel B [pin_net $unmapped QN] Y $unmapped_hold]
add_cell AND2x2_ASAP7_75t_R eco_parity_unmapped_next \
  [list A $unmapped_old B $unmapped_hold Y $unmapped_next]
[$unmapped findITerm D] connect $unmapped_next
lappend touched_nets $unmapped_old

# Sixteen sticky bits, W1C, a set winning over a clear
set flops {}
for {set bit 0} {$bit < 16} {incr bit} {
  set partition [expr {$bit % 8}]
  set table     [expr {$bit / 8}]
  set set_net   [parity_source_net $partition $table]

  set state_n [add_net eco_parity_state_n_$bit]
  set clear   [add_net eco_parity_clear_$bit]
  set keep    [add_net eco_parity_keep_$bit]
  set next    [add_net eco_parity_next_$bit]
  set shown   [add_net eco_parity_shown_$bit]
  set data    [add_net eco_parity_data_$bit]

  add_cell NOR2x1_ASAP7_75t_R eco_parity_clear_$bit [list A $write_sel_n B $wdata_n($bit) Y $clear]
  add_cell NOR2x1_ASAP7_75t_R eco_parity_keep_$bit [list A $state_n B $clear Y $keep]
  add_cell OA21x2_ASAP7_75t_R eco_parity_next_$bit [list A1 $set_net A2 $keep B $reset_n Y $next]
  set flop [add_cell SDFHx1_ASAP7_75t_R "u_control.parity_source\\\[$bit\\\]\$_DFF_P_" \
    [list D $next QN $state_n]]
  lappend flops $flop

  # Read bit ORed into read_data, whose 1.0 logic gives zero at 0x0005
  set register [find_one "u_control.read_data\\\[$bit\\\]\$"]
  set data_old [pin_net $register D]
  [$register findITerm D] disconnect
  add_cell NOR2x1_ASAP7_75t_R eco_parity_shown_$bit [list A $read_n B $state_n Y $shown]
  add_cell OR2x2_ASAP7_75t_R eco_parity_data_$bit [list A $data_old B $shown Y $data]
  [$register findITerm D] connect $data
  lappend touched_nets $data_old
}
puts "eco: [llength $new_insts] cells and [llength $new_nets] nets added"

# =============================================================================
# Placement
# =============================================================================

# Each new cell starts at the mean of the pins that it joins, repeated so
# that chains of new cells settle between their ends.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed_new [dict create]
foreach inst $new_insts {
  dict set placed_new [$inst getName] 0
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $placed_new [$other_inst getName]] && $round == 0} {
          continue
        }
        lassign [pin_centre $other] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
      $inst setPlacementStatus PLACED
    }
  }
}

# Fill (filler and decap cells) gives way around the new cells
set left  1e12
set right 0
set lower 1e12
set upper 0
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  set left  [expr {min($left, $x)}]
  set right [expr {max($right, $x)}]
  set lower [expr {min($lower, $y)}]
  set upper [expr {max($upper, $y)}]
}
set margin [dbu $eco_fill_margin]
set removed_fill 0
foreach inst $start_insts {
  if {![string match FILLER_* [$inst getName]] || ![string match {[FD][IE][LC][LA]*} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x >= $left - $margin && $x <= $right + $margin && $y >= $lower - $margin && $y <= $upper + $margin} {
    odb::dbInst_destroy $inst
    incr removed_fill
  }
}
puts "eco: window [microns $left] [microns $lower] [microns $right] [microns $upper] um, $removed_fill fill cells taken out"

# Only the new cells move
set start_status [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0} {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}

# =============================================================================
# Clock, scan enable and chain
# =============================================================================

proc distance {inst iterm} {
  lassign [pin_centre [lindex [$inst getITerms] 0]] x y
  lassign [pin_centre $iterm] u v
  return [expr {abs($x - $u) + abs($y - $v)}]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: [$net getName] has no driver"
}

# Each flop joins the net of the nearest 1.0 flop that stays within its
# load limit.
proc nearest_net {inst pin limit} {
  set best ""
  set best_distance 1e18
  foreach other $::start_flops {
    set net [[$other findITerm $pin] getNet]
    if {[llength [$net getITerms]] - 1 >= $limit} {
      continue
    }
    set d [distance $inst [$other findITerm $pin]]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "eco: no $pin net left for [$inst getName]"
  }
  return $best
}

foreach flop $flops {
  set clock [nearest_net $flop CLK $eco_clock_leaf_sinks]
  [$flop findITerm CLK] connect $clock
  lappend touched_nets $clock
  set enable [nearest_net $flop SE $eco_scan_enable_loads]
  [$flop findITerm SE] connect $enable
  lappend touched_nets $enable
  puts "eco: [$flop getName] on [$clock getName] and [$enable getName]"
}

# The new flops go into the chain just ahead of FLAGS.unmapped, nearest first
set chain_in [pin_net $unmapped SI]
[$unmapped findITerm SI] disconnect
lappend touched_nets $chain_in
set previous [driver_iterm $chain_in]
set remaining $flops
set order {}
while {[llength $remaining] > 0} {
  set best_index 0
  set best_distance 1e18
  for {set index 0} {$index < [llength $remaining]} {incr index} {
    set d [distance [lindex $remaining $index] $previous]
    if {$d < $best_distance} {
      set best_index $index
      set best_distance $d
    }
  }
  set flop [lindex $remaining $best_index]
  set remaining [lreplace $remaining $best_index $best_index]
  [$flop findITerm SI] connect [$previous getNet]
  set previous [$flop findITerm QN]
  lappend order $flop
}
[$unmapped findITerm SI] connect [$previous getNet]
# The chain report of 1.0 with the new flops in place
set channel [open [file join [file dirname $::env(ECO_START)] reports scan_chains.txt]]
set chains [split [string trimright [read $channel] \n] \n]
close $channel
set unmapped_line "  [$unmapped getName]"
set at [lsearch -exact $chains $unmapped_line]
if {$at < 0} {
  error "eco: [$unmapped getName] is in no chain of the 1.0 report"
}
set header [lsearch -regexp -start 0 [lreverse [lrange $chains 0 $at]] {^chain }]
set header [expr {$at - $header}]
lassign [lindex $chains $header] word number length clock
set chains [lreplace $chains $header $header "chain $number [expr {$length + [llength $order]}] $clock"]
set chains [linsert $chains $at {*}[lmap flop $order {string cat "  " [$flop getName]}]]
set channel [open $out_dir/reports/scan_chains.txt w]
puts $channel [join $chains \n]
close $channel

global_connect

# =============================================================================
# Routing
# =============================================================================

# Every net that gained or lost a pin is routed again
set rerouted [dict create]
foreach net [concat $new_nets $touched_nets] {
  dict set rerouted [$net getName] $net
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $rerouted] nets to route"
set channel [open $out_dir/reports/eco_nets.txt w]
puts $channel [join [lsort [dict keys $rerouted]] \n]
close $channel
set channel [open $out_dir/reports/eco_cells.txt w]
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts $channel [format "%-44s %-22s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
close $channel

save_stage 11_place
global_route -end_incremental
detailed_route -output_drc $out_dir/reports/11_patch_drc.rpt -verbose 1

set violations 0
if {[file exists $out_dir/reports/11_patch_drc.rpt]} {
  set channel [open $out_dir/reports/11_patch_drc.rpt]
  set violations [regexp -all {violation type} [read $channel]]
  close $channel
}

save_stage 11_patch

extract_parasitics -ext_model_file $::env(LAYOUT_RCX)
write_spef $out_dir/11_patch.spef
read_extraction $out_dir/11_patch.spef
set figures [report_stage_timing 11_patch]
dict set figures cells_added [llength $new_insts]
dict set figures fill_removed $removed_fill
dict set figures nets_rerouted [dict size $rerouted]
dict set figures router_violations $violations
write_figures 11_patch $figures
