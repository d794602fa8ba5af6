# -----------------------------------------------------------------------------
# top_grid.tcl    Power grid of lsdm_top
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_stage 2_scan
read_constraints
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

# Rails and M5/M6 straps serve the spine's cells. M8 and M9 carry the supply
# over the whole block and are its pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M8 $strap_m8 M9 $strap_m9] {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}

# M7 straps are one track wide, VDD on the first free track after a reserved
# one and VSS on the second, half a strap pitch further. Their pitch is a
# whole number of reserved periods, so every strap and its vias stay off the
# reserved tracks. Straps of the two nets on neighbouring tracks lost their
# vias, so they stand apart. A strap's offset places its centre line.
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set track_pitch [microns [$layer getPitch]]
set tracks [[$block findTrackGrid $layer] getGridX]
set core_llx [microns [[$block getCoreArea] xMin]]
set first [expr {int(ceil(($core_llx - [microns [lindex $tracks 0]]) / $track_pitch))}]
while {($first - $reserved_phase) % $reserved_period != 1} {
  incr first
}
set strap_pitch [expr {$strap_m7_pitch * $reserved_period * $track_pitch}]
set second [expr {$first + $strap_m7_pitch / 2 * $reserved_period + 1}]
foreach net {VDD VSS} track [list $first $second] {
  add_pdn_stripe -grid core -layer $reserved_layer -nets $net \
    -width [microns [$layer getWidth]] -pitch $strap_pitch \
    -offset [expr {[microns [lindex $tracks $track]] - $core_llx}]
}

# The cut pitches on V6 and V8 keep the kit's cut spacing, which the default
# via arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers [list M6 $reserved_layer] -cut_pitch 0.08
add_pdn_connect -grid core -layers [list $reserved_layer M8]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# =============================================================================
# Partitions
# =============================================================================

# Partition supply pins are M6 straps. The top's M7 straps cross them, and
# this grid puts the vias in.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master \
  -orient $macro_orientations -halo 0
add_pdn_connect -grid partition -layers [list M6 $reserved_layer] -cut_pitch 0.08

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

run_hook top_grid
save_stage 3_grid
