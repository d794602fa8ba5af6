# -----------------------------------------------------------------------------
# cts.tcl    Clock tree, timing repair at both corners, legal placement
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source $::env(LAYOUT_ROUTE_SETTINGS)

read_stage 6_scan
read_constraints
free_scan_enable
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# The kit's clock wire estimate is about three times M5's resistance, which
# the tree is routed on.
set_wire_rc -clock -layer $clock_wire_layer

# =============================================================================
# Macro clock pins
# =============================================================================

# The tree builder gives macros a tree of their own, which arrived far from
# the registers'. Their clock pins leave the tree while it is built and are
# driven from the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  foreach held $clock_held_pins {
    lassign [split $held /] master_name pin
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend macro_clocks [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "Clock: [llength $macro_clocks] macro clock pins held out of the tree"

# =============================================================================
# Tree
# =============================================================================

# The clock entry and trunk rows are free for the tree from now on.
foreach row [$block getRows] {
  if {![string match ENTRY_ROW_* [$row getName]] && ![string match TRUNK_ROW_* [$row getName]]} {
    continue
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] < [[$row getBBox] xMax] && [$box xMax] > [[$row getBBox] xMin] &&
        [$box yMin] < [[$row getBBox] yMax] && [$box yMax] > [[$row getBBox] yMin] &&
        ![$blockage isSoft]} {
      odb::dbBlockage_destroy $blockage
    }
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew

# Each macro clock pin gets a buffer of its own beside the nearest leaf
# buffer of its clock, driven from the same net, so that it arrives with the
# registers. Hung on the leaf net itself, its pin load slowed that leaf's
# edge beyond the clock slew limit.
proc tree_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [$net getName]
}

set leaves {}
foreach net [$block getNets] {
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" &&
              [string match {SDFH*} [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$driver eq "" || $flops == 0 || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lappend leaves [list [$driver getInst] [tree_root $net]]
}

# A leaf's own master, at its smallest, drove the macro's 25 fF clock pin
# past the clock transition limit, so the macro buffer has a fixed size.
set macro_buffer [[ord::get_db] findMaster $clock_macro_buffer]
set index 0
foreach pair $macro_clocks {
  lassign $pair iterm root_name
  set pin [$iterm getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf buffer root
    if {$root ne $root_name} {
      continue
    }
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "Clock: no leaf of $root_name for [[$iterm getInst] getName]"
  }

  # Placed at the pin's height just outside the halo, and legalized later
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set box [[$iterm getInst] getBBox]
  set halo [dbu [expr {$macro_halo_x + 0.5}]]
  if {$px - [$box xMin] < [$box xMax] - $px} {
    set x [expr {[$box xMin] - $halo - [$macro_buffer getWidth]}]
  } else {
    set x [expr {[$box xMax] + $halo}]
  }
  $buffer setLocation $x $py
  $buffer setPlacementStatus PLACED
  puts [format "Clock: %s/%s on %s beside %s, %.1f um from it" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$buffer getName] [$best getName] [microns $best_distance]]
  incr index
}

# =============================================================================
# Clock entry
# =============================================================================

# The pin's weak driver cannot carry a long wire within the clock transition
# limit, so the root buffer must stand near its clock pin. In the top the
# tree builder puts it in the entry rows at the foot of the middle channel.
foreach clock [all_clocks] {
  set port [$block findBTerm [get_full_name [get_property $clock sources]]]
  set net [$port getNet]
  if {[llength [$net getITerms]] != 1} {
    error "Clock: [$port getName] drives [llength [$net getITerms]] pins, not its root buffer alone"
  }
  set root [[lindex [$net getITerms] 0] getInst]
  set pin [$port getBBox]
  lassign [$root getLocation] x y
  set length [microns [expr {abs($x - ([$pin xMin] + [$pin xMax]) / 2) + abs($y - ([$pin yMin] + [$pin yMax]) / 2)}]]
  puts [format "Clock: %s is %.1f um from its root %s" [$port getName] $length [$root getName]]
  if {$length > $clock_entry_distance} {
    error "Clock: the root of [$port getName] is more than $clock_entry_distance um from its pin"
  }
}

# A root at the foot of the middle channel drives about 130 um of wire up to
# the first branches in the spine. That wire gets a buffer in the trunk rows
# halfway up the channel, and both spans are drawn wider than the tree's own
# rule, which keeps their far ends within the clock transition limit.
if {$clock_trunk_width > 1} {
  create_ndr -name clock_trunk -width *$clock_trunk_width -spacing *$clock_trunk_width
  set trunk_rows {}
  foreach row [$block getRows] {
    if {[string match TRUNK_ROW_* [$row getName]]} {
      lappend trunk_rows [$row getBBox]
    }
  }
  if {[llength $trunk_rows] == 0} {
    error "Clock: no clock trunk rows"
  }
  set row [lindex $trunk_rows [expr {[llength $trunk_rows] / 2}]]
  set trunk_x [expr {([$row xMin] + [$row xMax]) / 2}]
  set trunk_y [$row yMin]

  foreach clock [all_clocks] {
    set port [$block findBTerm [get_full_name [get_property $clock sources]]]
    set root [[lindex [[$port getNet] getITerms] 0] getInst]
    set trunk [[$root findITerm Y] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] \
      clkbuf_[$port getName]_trunk]
    set branch [odb::dbNet_create $block clknet_[$port getName]_trunk]
    $branch setSigType CLOCK
    foreach iterm [$trunk getITerms] {
      if {[$iterm getInst] ne $root} {
        $iterm disconnect
        $iterm connect $branch
      }
    }
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm Y] connect $branch
    $buffer setLocation $trunk_x $trunk_y
    $buffer setPlacementStatus PLACED
    assign_ndr -ndr clock_trunk -net [$trunk getName]
    assign_ndr -ndr clock_trunk -net [$branch getName]
    puts "Clock: [$trunk getName] buffered by [$buffer getName] in the trunk rows,\
      both spans at $clock_trunk_width times the width and spacing"
  }
}

# =============================================================================
# Repair
# =============================================================================

# Port budgets now count from the mean arrival of the built tree.
read_tree_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_clock_skew -digits 1
set before [report_stage_timing 7_cts_tree]

repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin

detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew -digits 1
set figures [report_stage_timing 7_cts]
dict set figures tree_wns_ps  [dict get $before wns_ps]
dict set figures tree_hold_ps [dict get $before hold_ps]
save_stage 7_cts
write_figures 7_cts $figures
