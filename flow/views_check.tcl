# -----------------------------------------------------------------------------
# views_check.tcl    Abstract and Liberty of a block in a test design
# -----------------------------------------------------------------------------

set_thread_count $::env(LAYOUT_THREADS)
set level $::env(VIEW_LEVEL)
set work  $::env(VIEW_WORK)
file mkdir $work

read_lef $::env(LAYOUT_TECH_LEF)
read_lef $::env(VIEW_LEF)
foreach lib $::env(VIEW_LIBERTY) {
  read_liberty $lib
}

set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  error "Views: the abstract holds no $level"
}
set dump [open $work/dump.txt w]
puts $dump "size [$master getWidth] [$master getHeight]"

# =============================================================================
# Abstract
# =============================================================================

foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $dump "layer [$layer getName] [$layer getWidth] [$layer getSpacing]"
  }
}
set buses [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $dump "pin $name [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName]\
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(.+)\[(\d+)\]$} $name match key bit]} {
    dict lappend buses $key $bit
  } else {
    set key $name
    dict set buses $name {}
  }
  dict set directions $key [string tolower [$mterm getIoType]]
}
foreach box [$master getObstructions] {
  puts $dump "obs [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# =============================================================================
# Test design
# =============================================================================

# One instance of the block, every signal pin on a port of the same name
set ports {}
set declarations {}
set connections {}
dict for {name bits} $buses {
  set range ""
  if {[llength $bits]} {
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  lappend ports $name
  lappend declarations "  [dict get $directions $name] $range$name;"
  lappend connections "    .$name\($name\)"
}
set channel [open $work/view_test.v w]
puts $channel "module view_test ([join $ports {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  $level u_block (\n[join $connections ",\n"]\n  );"
puts $channel "endmodule"
close $channel

read_verilog $work/view_test.v
if {![link_design -no_black_boxes view_test]} {
  error "Views: the test design did not link"
}
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The views leave the scan enable free, and the functional constraints give
# it no budget, so it is timed here from the first clock's edge.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock [lindex [all_clocks] 0] 0 [get_ports scan_en]

# =============================================================================
# Liberty pins and arcs
# =============================================================================

set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach pin [get_pins u_block/*] {
  set name [get_property $pin lib_pin_name]
  set direction [get_property $pin direction]
  set setup none
  set hold none
  if {$name in $clocks} {
    set kind clock
  } elseif {$direction eq "input"} {
    set kind input
    set setup [llength [find_timing_paths -to $pin -path_delay max]]
    set hold  [llength [find_timing_paths -to $pin -path_delay min]]
  } else {
    set kind output
    set setup [llength [find_timing_paths -through $pin -path_delay max]]
    set hold  [llength [find_timing_paths -through $pin -path_delay min]]
  }
  puts $dump "liberty $name $direction $kind $setup $hold"
}
close $dump
report_checks -path_delay max -group_path_count 3 -digits 1
