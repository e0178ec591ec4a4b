# ============================================================================
# pdn.tcl
# Power grid of p2mp_top with its M8 and M9 mesh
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

# The M9 straps are the supply pins, standing for the bump grid.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 4.32  -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32  -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.320 -pitch 8.64  -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 21.60 -offset 4.32
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 21.60 -offset 4.32

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Wider cut pitches above M6 keep the via arrays within the deck's spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partition grid
# ----------------------------------------------------------------------------

# M7 straps cross each partition and drop onto its M6 supply pins.
define_pdn_grid -name partitions -macro -cells {lsp_slice repl_walker} -halo "$row_halo $row_halo" \
  -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# ----------------------------------------------------------------------------
# Pins around the straps
# ----------------------------------------------------------------------------

# The floorplan's pins do not see the grid, and some stood against M5
# straps where the router left spacing faults. They are placed again on the
# constraints kept in the database, one track apart, so that an ordered bus
# still fits between two straps.
place_pins \
  -hor_layers       $pin_layer_h \
  -ver_layers       $pin_layer_v \
  -corner_avoidance 1.0 \
  -min_distance     1 \
  -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build_dir/1_pdn.odb
