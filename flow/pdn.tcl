# ============================================================================
# pdn.tcl
# Power grid of a hardened partition
# ============================================================================

source flow/settings.tcl
source flow/procs.tcl
source flow/$level/settings.tcl
set_thread_count $thread_count

read_db $build_dir/1_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M6 straps are the partition's supply pins, which the top's M7 straps join.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The core's M5 straps run over the macros and drop onto their M4 stripes.
define_pdn_grid -name macros -macro -cells $macro_master -halo "$row_halo $row_halo" -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Pins clear of the grid
# ----------------------------------------------------------------------------

# The floorplan's pins do not see the grid, and a few stood against the M3
# pads of the rail-to-strap vias on the die edge, where the router left
# spacing faults. Those few are moved by a track or two.
clear_pins_of_supplies 0.072

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build_dir/1_pdn.odb
