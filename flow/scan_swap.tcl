# -----------------------------------------------------------------------------
# scan_swap.tcl    Swap plain flops for scan flops
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_stage 1_floorplan
read_constraints
set block [ord::get_db_block]
set db    [ord::get_db]

set swap_from [lindex $scan_swap 0]
set swap_to   [lindex $scan_swap 1]

# =============================================================================
# Swap
# =============================================================================

# The scan flop has the plain flop's pins (CLK, D, QN) and adds SE and SI. The
# database swaps only between masters with the same pins, so each flop is
# rebuilt under its own name with its connections, drive and threshold.
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string first $swap_from $master_name] != 0} {
    continue
  }
  set twin [$db findMaster [string map [list $swap_from $swap_to] $master_name]]
  if {$twin eq "NULL"} {
    error "Scan: no scan twin for $master_name"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  lappend flops $flop
}

# =============================================================================
# Tie SE and SI low
# =============================================================================

# The chains are stitched after a first placement. Until then SE and SI of a
# few flops share one tie cell, and flops are taken in name order so that the
# bits of one register share it. The tie nets are kept from repair, which
# would otherwise give every pin a tie cell of its own.
set tie_master [$db findMaster $tie_low_cell]
set named {}
foreach flop $flops {
  lappend named [list [$flop getName] $flop]
}
set flops [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]

set ties 0
for {set first 0} {$first < [llength $flops]} {incr first $scan_tie_group} {
  set name scan_tie_low_$ties
  set tie [odb::dbInst_create $block $tie_master $name]
  set net [odb::dbNet_create $block $name]
  [$tie findITerm $tie_low_pin] connect $net
  foreach flop [lrange $flops $first [expr {$first + $scan_tie_group - 1}]] {
    [$flop findITerm SE] connect $net
    [$flop findITerm SI] connect $net
  }
  $net setDoNotTouch 1
  incr ties
}

set left 0
foreach inst [$block getInsts] {
  if {[string first $swap_from [[$inst getMaster] getName]] == 0} {
    incr left
  }
}
if {$left > 0} {
  error "Scan: $left plain flops are left"
}
puts "Scan: [llength $flops] flops swapped, $ties tie cells"

run_hook scan_swap
save_stage 2_scan
