# -----------------------------------------------------------------------------
# synth.tcl    Synthesis of one level at the slow corner
# -----------------------------------------------------------------------------

# Settings from tools.mk, as pairs of name and value
set setting [dict create {*}$argv]
set top [dict get $setting top]
set out [dict get $setting out]
file mkdir $out

set_thread_count [dict get $setting threads]

# =============================================================================
# Libraries
# =============================================================================

# Cells first, since the first library sets the time unit (ps). The macros'
# Liberty is in ns and comes last.
foreach lib [dict get $setting liberty] {
  read_liberty $lib
}
foreach lib [dict get $setting macro_liberty] {
  read_liberty $lib
}
foreach lib [dict get $setting box_liberty] {
  read_liberty $lib
}

foreach lef [dict get $setting lefs] {
  read_lef $lef
}
flow_source [dict get $setting rc]

# =============================================================================
# Cells
# =============================================================================

set_dont_use [dict get $setting dont_use]

# Every flop must have a scan twin of the same polarity, so that DFFHQN can be
# swapped for SDFH after the floorplan. DFFHQx4, DFFLQx4 and the flop with
# asynchronous set and reset have none.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*}

set_tie_cells -per_port

# =============================================================================
# Registers
# =============================================================================

# Registers keep their names and are neither joined nor dropped when constant,
# so the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# =============================================================================
# Sources
# =============================================================================

set files [dict get $setting files]
set boxes [dict get $setting boxes]

set box_words {}
foreach box $boxes {
  lappend box_words -blackbox $box
}
# The lane count of a derivative comes in as a define
set define_words {}
foreach define [dict get $setting defines] {
  lappend define_words -define $define
}
read_rtl -top $top {*}$define_words {*}$box_words {*}$files
link_design

# Instantiated clock gates stay, including those that are always enabled.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# =============================================================================
# Constraints
# =============================================================================

# The SDC sources the sign-off's port budget procedures from their folder.
foreach sdc [dict get $setting sdc] {
  read_sdc -read_dir [dict get $setting sdc_dir] $sdc
}

# =============================================================================
# Synthesis
# =============================================================================

file delete -force $out/stages
synthesize -stages $out/stages

write_netlist $out/synth.v

report_results > $out/synth.results
report_cell_usage -flat > $out/synth.cells
report_checks -path_count 4 > $out/synth.paths
report_estimate -path_count 4 > $out/synth.estimate
report_wns > $out/synth.wns
report_check_types > $out/synth.electrical
write_register_record $out/synth.registers

# =============================================================================
# Figures
# =============================================================================

set count 0
set flops 0
set slvt 0
set macros 0
set area 0.0
set macro_area 0.0
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  if {$cell_area eq ""} {
    set cell_area 0.0
  }
  if {![string match *_ASAP7_75t_* $master]} {
    incr macros
    set macro_area [expr {$macro_area + $cell_area}]
    continue
  }
  incr count
  set area [expr {$area + $cell_area}]
  if {[regexp {^(DFF|SDF)} $master]} {
    incr flops
  }
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
set share [expr {$count ? double($slvt) / $count : 0.0}]

set figures [open $out/synth.figures w]
puts $figures [format "%-16s %s" top $top]
puts $figures [format "%-16s %d" cells $count]
puts $figures [format "%-16s %d" flops $flops]
puts $figures [format "%-16s %d" slvt_cells $slvt]
puts $figures [format "%-16s %.4f" slvt_share $share]
puts $figures [format "%-16s %.2f" cell_area_um2 $area]
puts $figures [format "%-16s %d" macros $macros]
puts $figures [format "%-16s %.2f" macro_area_um2 $macro_area]
puts $figures [format "%-16s %.1f" worst_slack_ps [worst_slack -max]]
close $figures

if {$share > [dict get $setting slvt_share_max]} {
  puts stderr "SLVT share [format %.3f $share] is over [dict get $setting slvt_share_max]"
  exit 1
}
