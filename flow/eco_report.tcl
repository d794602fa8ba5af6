# -----------------------------------------------------------------------------
# eco_report.tcl    Paths and clock pins of the ECO's new cells
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source $::env(LAYOUT_ROUTE_SETTINGS)

read_stage final
read_tree_constraints
read_extraction $out_dir/final.spef

# Ends that the patch feeds: the new flops, the read bits and FLAGS.unmapped
set flops [get_cells -filter "ref_name =~ SDFH*" {u_control.parity_source*}]
set groups [dict create \
  parity_source [get_pins -of_objects $flops -filter "name =~ D"] \
  read_data     [get_pins -of_objects [get_cells {u_control.read_data*}] -filter "name =~ D"] \
  unmapped      [get_pins -of_objects [get_cells {u_control.flags?4?*}] -filter "name =~ D"]]
puts "eco report: [llength $flops] new flops"

set channel [open $out_dir/reports/eco_paths.txt w]
foreach corner $corners {
  dict for {group ends} $groups {
    foreach check {max min} {
      set paths [find_timing_paths -to $ends -path_delay $check -corner $corner -group_path_count 1000 \
        -endpoint_path_count 1]
      set worst ""
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
      }
      puts $channel [format "%-6s %-13s %-4s %3d ends  worst %7.1f ps  %s to %s" $corner $group $check \
        [llength $ends] [lindex $worst 0] [lindex $worst 1] [lindex $worst 2]]
    }
    report_checks -to $ends -path_delay max -corner $corner -digits 1 -fields {slew cap fanout} \
      > $out_dir/reports/eco_setup_${group}_$corner.rpt
    report_checks -to $ends -path_delay min -corner $corner -digits 1 \
      > $out_dir/reports/eco_hold_${group}_$corner.rpt
  }
}

# Clock transition at the new sinks, in ps as the constraints give time. The
# pin property reads the command corner, the first defined (slow).
set corner [[sta::cmd_corner] name]
set worst 0.0
set worst_pin ""
foreach pin [get_pins -of_objects $flops -filter "name =~ CLK"] {
  set slew [get_property -object_type pin $pin slew_max_rise]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $channel [format "%-6s clock pins of the new flops: worst %.1f ps at %s" $corner $worst $worst_pin]
close $channel
puts [exec cat $out_dir/reports/eco_paths.txt]
