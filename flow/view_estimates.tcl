# -----------------------------------------------------------------------------
# view_estimates.tcl    Ports whose timing reaches an SRAM or a partition
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source $::env(LAYOUT_ROUTE_SETTINGS)

read_stage final
read_sdc $::env(LAYOUT_SDC)

# The SRAMs have a typical view only, and a partition is seen through its
# own view, so the arcs of a port whose first or last register is one of
# them are estimates. Clock ports are judged by the sinks of their tree.
proc estimate_kind {cells} {
  set kinds {}
  foreach cell $cells {
    if {[get_full_name $cell] eq ""} {
      continue
    }
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master]} {
      lappend kinds sram
    } elseif {$master eq "lsdm_part"} {
      lappend kinds partition
    }
  }
  return [lsort -unique $kinds]
}

# Macros among the sinks of a clock's tree, through buffers, inverters and
# clock gates
proc clock_kinds {bterm} {
  set kinds {}
  set nets [list [$bterm getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match fakeram* [$master getName]]} {
        lappend kinds sram
      } elseif {[$master getName] eq "lsdm_part"} {
        lappend kinds partition
      } elseif {[regexp {^(BUF|INV|HB|ICG|CKINV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $kinds]
}

set channel [open $::env(LAYOUT_VIEW_ESTIMATES).tmp w]
puts $channel "# port  direction  views its arcs rest on"
set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in {VDD VSS}} {
    continue
  }
  if {$name in $clocks} {
    set kinds [clock_kinds [[ord::get_db_block] findBTerm $name]]
  } elseif {$direction eq "input"} {
    set cells [get_fanout -from $port -endpoints_only -only_cells]
  } else {
    set cells [get_fanin -to $port -startpoints_only -only_cells]
  }
  if {$name ni $clocks} {
    set kinds [estimate_kind $cells]
  }
  if {[llength $kinds]} {
    puts $channel "$name $direction [join $kinds ,]"
  }
}
close $channel
file rename -force $::env(LAYOUT_VIEW_ESTIMATES).tmp $::env(LAYOUT_VIEW_ESTIMATES)
