# -----------------------------------------------------------------------------
# check_stage.tcl    Constraint, macro and supply checks of a stage
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set stage $::env(LAYOUT_CHECK_STAGE)
read_stage $stage
set block [ord::get_db_block]
set misses {}

# Constraints that match nothing
# The SDC is read into a string, because a name that matches nothing is only
# a warning of the timer, and the flow must stop on it.
with_output_to_variable sdc_messages { read_constraints }
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    lappend misses "constraint: $line"
  }
}

# Unconstrained endpoints
with_output_to_variable setup_messages { set setup_clean [check_setup -verbose] }
if {!$setup_clean} {
  foreach line [split [string trim $setup_messages] "\n"] {
    lappend misses "timing setup: $line"
  }
}

# Macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend misses "macro $name: not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MY MX}} {
    lappend misses "macro $name: orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend misses "macro $name: outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend misses "macro $name: origin off the manufacturing grid"
  }
}

foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend misses "macro [$first getName]: overlaps [$second getName]"
    }
  }
}

# Supply pins
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend misses "supply: [$inst getName]/[[$iterm getMTerm] getName] not on a $kind net"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend misses "supply: [expr {$unconnected - 10}] more unconnected supply pins"
}

# Verdict
foreach miss $misses {
  puts "MISS $miss"
}
puts "stage $stage: [llength $macros] macros, [llength $misses] misses"
if {[llength $misses]} {
  exit 1
}
