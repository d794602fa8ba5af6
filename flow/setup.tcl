# -----------------------------------------------------------------------------
# setup.tcl    Kit, design and stage files for layout
# -----------------------------------------------------------------------------

set_thread_count $::env(LAYOUT_THREADS)
source $::env(LAYOUT_SETTINGS)

set out_dir $::env(LAYOUT_OUT)
file mkdir $out_dir $out_dir/reports

# Kit
read_lef $::env(LAYOUT_TECH_LEF)
foreach lef [concat $::env(LAYOUT_CELL_LEFS) $::env(LAYOUT_MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LAYOUT_LIBERTY) {
  read_liberty $lib
}

# Stage database
proc read_netlist {} {
  read_verilog $::env(LAYOUT_NETLIST)
  link_design $::env(LAYOUT_TOP)
}

proc read_stage {name} {
  read_db $::out_dir/$name.odb
}

proc read_constraints {} {
  read_sdc $::env(LAYOUT_SDC)
  source $::env(LAYOUT_RC)
}

proc save_stage {name} {
  write_db $::out_dir/$name.odb
  write_def $::out_dir/$name.def
}

# Hooks of the tool in use, sourced at fixed points when they exist
proc run_hook {name} {
  if {![info exists ::env(LAYOUT_HOOKS)]} {
    return
  }
  set hook [file join $::env(LAYOUT_HOOKS) $name.tcl]
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_nearest {value step} {
  return [expr {round($value / $step) * $step}]
}
