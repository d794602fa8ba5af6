# -----------------------------------------------------------------------------
# partition_grid.tcl    Power grid of lsdm_part
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_stage 2_scan
read_constraints

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

# M1 and M2 rails along the rows, M5 and M6 straps above them. The M6 straps
# are the partition's supply pins, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6] {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset -extend_to_core_ring
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# =============================================================================
# Macros
# =============================================================================

# SRAM supply pins are M4 bars across the macro. The core's M5 straps cross
# them, and this grid puts the vias in.
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
  -orient $macro_orientations -halo $macro_grid_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

run_hook partition_grid
save_stage 3_grid
