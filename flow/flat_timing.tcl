# -----------------------------------------------------------------------------
# flat_timing.tcl    Top and partitions timed flat, one mode and corner
# -----------------------------------------------------------------------------

set_thread_count $::env(LAYOUT_THREADS)
set out_dir $::env(LAYOUT_OUT)
set corner  $::env(LAYOUT_CORNERS)
set mode    $::env(LAYOUT_MODE)
file mkdir $out_dir

foreach lib $::env(LAYOUT_LIBERTY) {
  read_liberty $lib
}

# =============================================================================
# Development: top parasitics from placement
# =============================================================================

# Before the top is routed, its netlist and a placement estimate of its nets
# are written from a layout database, and later sessions read both as if they
# were the routed top's. The session ends there.
if {[info exists ::env(LAYOUT_ESTIMATE_DB)]} {
  source $::env(LAYOUT_SETTINGS)
  read_db $::env(LAYOUT_ESTIMATE_DB)
  source $::env(LAYOUT_RC)
  write_verilog -remove_cells $tap_cell $::env(LAYOUT_NETLIST)
  estimate_parasitics -placement -spef_file $::env(LAYOUT_SPEF)
  puts "Flat timing: estimate written"
  exit
}

# =============================================================================
# Netlists
# =============================================================================

# No LEF is read, so every leaf cell must come from the corner's Liberty and
# the partition from its netlist. The link fails rather than leave a black
# box, and a timing view of the partition among the Liberty is refused.
read_verilog $::env(LAYOUT_NETLIST)
read_verilog $::env(LAYOUT_PART_NETLIST)
puts "Flat timing: link begins"
set linked [link_design -no_black_boxes $::env(LAYOUT_TOP)]
puts "Flat timing: link ends"
if {!$linked} {
  error "Flat timing: $::env(LAYOUT_TOP) did not link from the netlists and the $corner Liberty"
}

set part_master $::env(LAYOUT_PART_MASTER)
if {[llength [get_lib_cells -quiet */$part_master]]} {
  error "Flat timing: a Liberty view of $part_master was read"
}
set parts [get_cells -hierarchical -quiet -filter "ref_name == $part_master" *]
if {![llength $parts]} {
  error "Flat timing: no instance of $part_master in $::env(LAYOUT_TOP)"
}
set part_names [lmap part $parts {get_full_name $part}]
set leaf_cells [llength [get_cells -hierarchical -quiet -filter "is_hierarchical == false" *]]
puts "Flat timing: $leaf_cells leaf cells, partitions $part_names"

# =============================================================================
# Parasitics
# =============================================================================

read_spef $::env(LAYOUT_SPEF)
foreach name $part_names {
  read_spef -path $name $::env(LAYOUT_PART_SPEF)
}

# A driver may stay without parasitics only where nothing is extracted: a
# top-level port, or an output whose net has no load (the carry of an adder
# that synthesis left open, say). A driver with part of its net is a fault.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set ports_open   0
set outputs_open 0
set missing      {}
set partial      0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found \d+ partially} $name]} {
    set partial 1
  }
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  if {$partial} {
    lappend missing $name
    continue
  }
  if {[llength [get_ports -quiet $name]]} {
    incr ports_open
    continue
  }
  set loads 1
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
    set loads [expr {[llength $net] &&
      [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
  }
  if {$loads} {
    lappend missing $name
  } else {
    incr outputs_open
  }
}
puts "Flat timing: drivers without parasitics: $ports_open ports, $outputs_open open outputs,\
  [llength $missing] others"
if {[llength $missing]} {
  error "Flat timing: [llength $missing] drivers lack parasitics, first [lrange $missing 0 4]"
}

# =============================================================================
# Constraints
# =============================================================================

# The constraints are read after the parasitics, because the port budgets
# count from the mean arrival of the extracted clock trees. Unlike the layout
# stages, the scan enable stays held by the mode's case analysis.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# The SRAM views are typical only, and the partition's constraints give their
# delays twice the margin of the other cells. The top's constraints hold no
# SRAM, so the factors are taken from the partition's constraints of the
# mode and applied here.
set part_sdc $::env(LAYOUT_PART_SDC)
set channel [open $part_sdc]
set sram_derates [dict create]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set_timing_derate\s+-(early|late)\s+-cell_delay\s+([0-9.]+)\s+\$sram_cells\s*$} $line -> side factor]} {
    dict set sram_derates $side $factor
  }
}
close $channel
if {[lsort [dict keys $sram_derates]] ne {early late}} {
  error "Flat timing: no early and late SRAM derate in $part_sdc"
}
set sram_cells [get_lib_cells -quiet {*/fakeram7_256x32 */fakeram7_128x64}]
if {[llength $sram_cells] != 2} {
  error "Flat timing: [llength $sram_cells] SRAM views found for the derate, not 2"
}
dict for {side factor} $sram_derates {
  set_timing_derate -$side -cell_delay $factor $sram_cells
}
puts "Flat timing: SRAM derate early [dict get $sram_derates early], late [dict get $sram_derates late]"

# =============================================================================
# Timing
# =============================================================================

set figures [dict create mode $mode corner $corner leaf_cells $leaf_cells partitions [llength $parts] \
  sram_derate "[dict get $sram_derates early]/[dict get $sram_derates late]"]
set boundary [get_pins -of_objects $parts]
foreach {side label} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  if {abs($worst) > 1e-6} {
    error "Flat timing: no $label check was timed"
  }
  dict set figures ${label}_wns_ps [format %.1f [expr {1e12 * $worst}]]
  dict set figures ${label}_tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd $side]}]]
  dict set figures ${label}_met [expr {$worst >= 0}]
  set crossing [find_timing_paths -path_delay $side -through $boundary -sort_by_slack]
  if {[llength $crossing]} {
    dict set figures ${label}_crossing_wns_ps [format %.1f [get_property [lindex $crossing 0] slack]]
  } else {
    dict set figures ${label}_crossing_wns_ps none
  }
}

# Worst slack of the paths into and out of the SRAMs, which carry the SRAM
# derate
set srams [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram7_*" *]
if {![llength $srams]} {
  error "Flat timing: no SRAM instance found"
}
dict set figures srams [llength $srams]
foreach {side label} {max setup min hold} {
  set worst {}
  foreach end {-from -to} {
    set paths [find_timing_paths -path_delay $side $end $srams -sort_by_slack]
    if {[llength $paths]} {
      set slack [get_property [lindex $paths 0] slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "Flat timing: no $label path through an SRAM was timed"
  }
  dict set figures ${label}_sram_wns_ps [format %.1f $worst]
}

# Each failing end, with the levels that its data path passes in order (top
# or a partition instance). The router keeps the points of about a thousand
# paths a session, so levels are traced for the first ends of each side only.
set failure_limit 2000
set traced_limit  200
proc list_failures {side label channel} {
  set ends [find_timing_paths -path_delay $side -slack_max 0 -sort_by_slack \
    -group_path_count $::failure_limit -endpoint_path_count 1]
  set crossing [find_timing_paths -path_delay $side -slack_max 0 -through $::boundary \
    -group_path_count $::failure_limit -endpoint_path_count 1]
  set index 0
  foreach end $ends {
    set levels {}
    if {$index < $::traced_limit} {
      foreach point [get_property $end points] {
        set name [get_full_name [get_property $point pin]]
        set level top
        foreach part $::part_names {
          if {[string first $part/ $name] == 0} {
            set level $part
          }
        }
        if {[lindex $levels end] ne $level} {
          lappend levels $level
        }
      }
    } else {
      set levels [list "not traced"]
    }
    puts $channel [format "%8.1f  %-40s %s -> %s" [get_property $end slack] [join $levels " > "] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    incr index
  }
  foreach {key list} [list failing $ends failing_crossing $crossing] {
    set count [llength $list]
    if {$count >= $::failure_limit} {
      append count +
    }
    dict set ::figures ${label}_$key $count
  }
}

set report $out_dir/$mode.$corner.rpt
set channel [open $report w]
puts $channel "Flat timing of $::env(LAYOUT_TOP), mode $mode, corner $corner"
puts $channel "Top:         $::env(LAYOUT_NETLIST) $::env(LAYOUT_SPEF)"
puts $channel "Partition:   $::env(LAYOUT_PART_NETLIST) $::env(LAYOUT_PART_SPEF)"
puts $channel "Constraints: $::env(LAYOUT_SDC)"
puts $channel "Drivers without parasitics: $ports_open ports, $outputs_open open outputs\n"
foreach {side label} {max setup min hold} {
  puts $channel "Failing $label ends (slack ps, levels, startpoint -> endpoint)"
  list_failures $side $label $channel
  puts $channel ""
}
dict for {key value} $figures {
  puts $channel [format "%-26s %s" $key $value]
}
puts $channel "\nWorst paths across the partition boundary, ten per group"
close $channel

report_checks -path_delay max -through $boundary -group_path_count 10 -sort_by_slack -digits 1 \
  -fields {slew cap fanout} >> $report
report_checks -path_delay min -through $boundary -group_path_count 10 -sort_by_slack -digits 1 \
  -fields {slew cap fanout} >> $report

set channel [open $report a]
puts $channel "\nWorst paths, ten per group"
close $channel
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 \
  -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 \
  -fields {slew cap fanout} >> $report

# Figures for the summary, one per line
set channel [open $out_dir/$mode.$corner.figures w]
dict for {key value} $figures {
  puts $channel [format "%-26s %s" $key $value]
  puts [format "Flat timing: %-26s %s" $key $value]
}
close $channel
