# -----------------------------------------------------------------------------
# clock_buffer_swap.tcl    Database copy with one clock buffer weakened
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_stage final

# The clock buffer of the given cell with the largest fanout
set from_cell $::env(LAYOUT_SWAP_FROM)
set to_cell   $::env(LAYOUT_SWAP_TO)
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $from_cell} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    lappend candidates [list [llength [$net getITerms]] [$inst getName] $inst]
  }
}
if {![llength $candidates]} {
  error "Clock buffer swap: no clock buffer of $from_cell"
}
lassign [lindex [lsort -index 1 $candidates] 0] best_fanout best_name inst
foreach candidate $candidates {
  lassign $candidate fanout name
  if {$fanout > $best_fanout} {
    lassign $candidate best_fanout best_name inst
  }
}

set master [[ord::get_db] findMaster $to_cell]
if {$master eq "NULL"} {
  error "Clock buffer swap: no cell $to_cell"
}
if {![$inst swapMaster $master]} {
  error "Clock buffer swap: $best_name cannot take $to_cell"
}
puts "Clock buffer swap: $best_name from $from_cell to $to_cell, $best_fanout pins on its net"

file mkdir [file dirname $::env(LAYOUT_SWAP_DB)]
write_db $::env(LAYOUT_SWAP_DB)
