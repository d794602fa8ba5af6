# -----------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains by location, port buffers, scan_en tree
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source $::env(LAYOUT_ROUTE_SETTINGS)

read_stage 5_placed
read_constraints
free_scan_enable
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# =============================================================================
# Scan flops by clock port
# =============================================================================

set swap_to [lindex $scan_swap 1]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set iterm $input
          break
        }
      }
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set domains [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {[string first $swap_to [[$inst getMaster] getName]] != 0} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    error "Scan: no clock port behind [$inst getName]"
  }
  lassign [centre $inst] x y
  dict lappend domains $port [list $inst $x $y]
  incr flop_count
}
dict for {port flops} $domains {
  puts "Scan: [llength $flops] flops on $port"
}

# =============================================================================
# Order
# =============================================================================

# Each clock's flops are cut into strips of equal count from west to east,
# one strip a chain. A chain climbs the west half of its strip and comes
# down the east half, snaking across bands, so that both ends lie on the
# south side near the scan ports.
proc snake {flops band ascending} {
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr {int(floor([lindex $flop 2] / $band))}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$ascending} {
    set keys [lreverse $keys]
  }
  set order {}
  set east 1
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $bands $key]]
    if {!$east} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set east [expr {!$east}]
  }
  return $order
}

proc split_even {items parts} {
  set groups {}
  set count [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last  [expr {($part + 1) * $count / $parts - 1}]
    lappend groups [lrange $items $first $last]
  }
  return $groups
}

set chains [dict create]
dict for {port flops} $domains {
  set indices {}
  for {set index 0} {$index < [llength $scan_chain_clocks]} {incr index} {
    if {[lindex $scan_chain_clocks $index] eq $port} {
      lappend indices [expr {$scan_chain_base + $index}]
    }
  }
  if {[llength $indices] == 0} {
    error "Scan: no chain is planned for the flops on $port"
  }
  set strips [split_even [lsort -real -index 1 $flops] [llength $indices]]
  foreach index $indices strip $strips {
    lassign [split_even [lsort -real -index 1 $strip] 2] west east
    set order [concat [snake $west $scan_band 1] [snake $east $scan_band 0]]
    dict set chains $index [lmap flop $order {lindex $flop 0}]
  }
}

# A synchronizer's second stage follows its first stage in the chain, so
# that the first stage drives nothing but the second. The netlist is flat and
# keeps no module names, so the stage pairs of every synchronizer instance are
# read from the RTL. Each must match one scan flop pair, and the first stage
# must be found in the logic cone of the second stage's D pin, which placement
# may have buffered.
proc feeds {first second} {
  set queue [list [[$second findITerm D] getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[$inst getName] eq [$first getName]} {
      return 1
    }
    if {[$inst findITerm CLK] ne "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return 0
}

set second_of [dict create]
if {$scan_sync_module ne ""} {
  set flops_of [dict create]
  dict for {port flops} $domains {
    foreach flop $flops {
      set inst [lindex $flop 0]
      set register [lindex [split [string map {\\ {}} [$inst getName]] {$}] 0]
      dict lappend flops_of $register $inst
    }
  }

  set pairs [exec python3 scripts/check_scan_chains.py --list --top $::env(LAYOUT_TOP) \
    --module $scan_sync_module --boxes {*}$scan_sync_boxes --rtl {*}$::env(LAYOUT_RTL_FILES)]
  foreach {first second} $pairs {
    set stages {}
    foreach register [list $first $second] {
      if {![dict exists $flops_of $register] || [llength [dict get $flops_of $register]] != 1} {
        error "Scan: no single scan flop holds $register"
      }
      lappend stages [lindex [dict get $flops_of $register] 0]
    }
    if {![feeds {*}$stages]} {
      error "Scan: $second is not loaded from $first"
    }
    dict set second_of [[lindex $stages 0] getName] [lindex $stages 1]
  }

  set seconds [lmap twin [dict values $second_of] {$twin getName}]
  dict for {index order} $chains {
    set joined {}
    foreach inst $order {
      if {[$inst getName] in $seconds} {
        continue
      }
      lappend joined $inst
      if {[dict exists $second_of [$inst getName]]} {
        lappend joined [dict get $second_of [$inst getName]]
      }
    }
    dict set chains $index $joined
  }
  puts "Scan: [dict size $second_of] $scan_sync_module instances kept in stage order"
}

# =============================================================================
# Stitch
# =============================================================================

# The tie nets of the swap are dont_touch, so they are released first.
set ties {}
foreach net [$block getNets] {
  if {[string match scan_tie_low_* [$net getName]]} {
    $net setDoNotTouch 0
    lappend ties $net
  }
}

set enable_net [[$block findBTerm scan_en] getNet]
set stitched 0
dict for {index order} $chains {
  if {[llength $order] > $scan_chain_max} {
    error "Scan: chain $index has [llength $order] flops, over $scan_chain_max"
  }
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set previous $in_net
  foreach inst $order {
    foreach pin {SE SI} {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
    [$inst findITerm SE] connect $enable_net
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    incr stitched
  }

  # The scan output port moves from its tie cell onto the last flop's net
  set out_term [$block findBTerm "scan_out\[$index\]"]
  set out_net  [$out_term getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "Scan: scan_out\[$index\] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  $out_term connect $previous
  odb::dbNet_destroy $out_net
  puts [format "Scan: chain %d, %d flops on %s, %s to %s" $index [llength $order] \
    [lindex $scan_chain_clocks [expr {$index - $scan_chain_base}]] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
if {$stitched != $flop_count} {
  error "Scan: $stitched of $flop_count flops stitched"
}

foreach net $ties {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $tie_low_cell} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  } else {
    error "Scan: tie net [$net getName] still has loads"
  }
}

# Chain list for the shift check, input first
set listing [open $out_dir/reports/scan_chains.txt w]
dict for {index order} $chains {
  puts $listing "chain $index [llength $order] [lindex $scan_chain_clocks [expr {$index - $scan_chain_base}]]"
  foreach inst $order {
    puts $listing "  [$inst getName]"
  }
}
close $listing

# =============================================================================
# Port buffers and the scan_en tree
# =============================================================================

# Every switching port gets a buffer. The scan enable then drives every scan
# flop, and the repair builds its tree for slew and load.
buffer_ports
estimate_parasitics -placement
repair_design

detailed_placement
check_placement

set enable_buffers 0
set enable_fanout 0
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[string match {BUF*} [[$inst getMaster] getName]] ||
        [string match {INV*} [[$inst getMaster] getName]]} {
      incr enable_buffers
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
  set enable_fanout [expr {max($enable_fanout, $loads)}]
}
puts "Scan: scan_en tree of $enable_buffers buffers, largest fanout $enable_fanout"

estimate_parasitics -placement
set figures [report_stage_timing 6_scan]
dict set figures scan_chains [dict size $chains]
dict set figures scan_flops $stitched
dict set figures scan_en_buffers $enable_buffers
dict set figures scan_en_fanout $enable_fanout
save_stage 6_scan
write_figures 6_scan $figures
