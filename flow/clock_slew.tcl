# -----------------------------------------------------------------------------
# clock_slew.tcl    Clock tree slew of one level, mode and corner
# -----------------------------------------------------------------------------

set_thread_count $::env(LAYOUT_THREADS)
set out_dir $::env(LAYOUT_OUT)
set name    $::env(LAYOUT_RUN_NAME)
file mkdir $out_dir

foreach lib $::env(LAYOUT_LIBERTY) {
  read_liberty $lib
}

# =============================================================================
# Layout
# =============================================================================

# A level alone is read from its final database. The top is linked flat from
# the netlists of both levels, with every partition's own parasitics.
set part_names {}
if {[info exists ::env(LAYOUT_DB)]} {
  read_db $::env(LAYOUT_DB)
  read_spef $::env(LAYOUT_SPEF)
} else {
  read_verilog $::env(LAYOUT_NETLIST)
  read_verilog $::env(LAYOUT_PART_NETLIST)
  puts "Clock slew: link begins"
  set linked [link_design -no_black_boxes $::env(LAYOUT_TOP)]
  puts "Clock slew: link ends"
  if {!$linked} {
    error "Clock slew: $::env(LAYOUT_TOP) did not link from the netlists and the Liberty"
  }
  set part_master $::env(LAYOUT_PART_MASTER)
  if {[llength [get_lib_cells -quiet */$part_master]]} {
    error "Clock slew: a Liberty view of $part_master was read"
  }
  set parts [get_cells -hierarchical -quiet -filter "ref_name == $part_master" *]
  if {![llength $parts]} {
    error "Clock slew: no instance of $part_master in $::env(LAYOUT_TOP)"
  }
  set part_names [lmap part $parts {get_full_name $part}]
  read_spef $::env(LAYOUT_SPEF)
  foreach part $part_names {
    read_spef -path $part $::env(LAYOUT_PART_SPEF)
  }
}
puts "Clock slew: partitions linked flat: [llength $part_names]"

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# =============================================================================
# Limits
# =============================================================================

# The limits are taken from the constraints as the session holds them, by
# running the clock path lines of its own SDC output in a child interpreter.
# Limits on ports, pins or the design do not apply to clock pins.
set loaded_sdc $out_dir/$name.loaded.sdc
write_sdc $loaded_sdc
set channel [open $loaded_sdc]
set loaded_lines [split [read $channel] "\n"]
close $channel

set reader [interp create -safe]
interp alias $reader set_max_transition {} record_transition
interp alias $reader get_clocks {} list
set clock_limits [dict create]
proc record_transition {args} {
  set clock_path [expr {"-clock_path" in $args}]
  set data_path  [expr {"-data_path" in $args}]
  set words [lsearch -all -inline -not -glob $args -*]
  if {[llength $words] != 2 || $data_path || !$clock_path} {
    return
  }
  lassign $words limit clocks
  foreach clock $clocks {
    if {![dict exists $::clock_limits $clock] || $limit < [dict get $::clock_limits $clock]} {
      dict set ::clock_limits $clock $limit
    }
  }
}
foreach line $loaded_lines {
  if {[regexp {^set_max_transition\s.*-clock_path\s} $line]} {
    interp eval $reader $line
  }
}
interp delete $reader

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if {![dict exists $clock_limits $clock_name]} {
    error "Clock slew: clock $clock_name has no clock path transition limit in $::env(LAYOUT_SDC)"
  }
  puts "Clock slew: limit of $clock_name [format %g [dict get $clock_limits $clock_name]] ps"
}

# =============================================================================
# Parasitics
# =============================================================================

# Every driver on the clock network must have its extracted net, except a
# port, whose wire is in the SPEF of the level that drives it.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $annotation "\n"] {
  set driver [string trim $line]
  if {$driver eq "" || [string match Found* $driver] || [llength [get_ports -quiet $driver]]} {
    continue
  }
  set pin [get_pins -quiet $driver]
  if {[llength $pin] == 1 && [sta::is_clock $pin]} {
    lappend missing $driver
  }
}
if {[llength $missing]} {
  error "Clock slew: [llength $missing] clock drivers lack parasitics, first [lrange $missing 0 4]"
}

# =============================================================================
# Slew
# =============================================================================

# Slews are in the time unit of the first Liberty, ps for the cells. A pin
# with more than one clock is held to the lowest of their limits.
set pins_read 0
set over {}
set parts_read [dict create]
set worst [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} {
    continue
  }
  set limit ""
  foreach clock [get_property $pin clocks] {
    set clock_limit [dict get $clock_limits [get_name $clock]]
    if {$limit eq "" || $clock_limit < $limit} {
      set limit $clock_limit
    }
  }
  set pin_name [get_full_name $pin]
  if {$limit eq ""} {
    error "Clock slew: no clock reaches $pin_name on the clock network"
  }
  set slew [get_property $pin slew_max]
  incr pins_read
  if {$slew > $limit} {
    lappend over [list $slew $limit $pin_name]
  }

  # Worst of the level's own tree, and of the partitions' trees when flat
  set level top
  set region own
  foreach part $part_names {
    if {[string first $part/ $pin_name] == 0} {
      set level $part
      set region part
    }
  }
  dict incr parts_read $level
  if {![dict exists $worst $region] || $slew > [lindex [dict get $worst $region] 0]} {
    dict set worst $region [list $slew $limit $pin_name]
  }
}

foreach part $part_names {
  if {![dict exists $parts_read $part]} {
    error "Clock slew: no clock pin read in $part"
  }
}

set channel [open $out_dir/$name.over w]
foreach entry [lsort -real -decreasing -index 0 $over] {
  lassign $entry slew limit pin_name
  puts $channel [format "%s %.1f %g" $pin_name $slew $limit]
}
close $channel

set figures [dict create pins $pins_read over [llength $over]]
dict for {region entry} $worst {
  lassign $entry slew limit pin_name
  dict set figures ${region}_worst_ps [format %.1f $slew]
  dict set figures ${region}_limit_ps [format %g $limit]
  dict set figures ${region}_worst_pin $pin_name
}
dict for {level count} $parts_read {
  dict set figures pins_in_$level $count
}
set channel [open $out_dir/$name.figures w]
dict for {key value} $figures {
  puts $channel [format "%-24s %s" $key $value]
  puts [format "Clock slew: %-24s %s" $key $value]
}
close $channel
