# ============================================================================
# global_route.tcl
# Global route of p2mp_top with adjustments by layer
# ============================================================================

source flow/settings.tcl
source flow/procs.tcl
source flow/$level/settings.tcl
set_thread_count $thread_count

read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
source flow/scenes.tcl

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set signal_range [join $signal_layers -]
set_routing_layers -signal $signal_range -clock $signal_range
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Overflow stops the stage: the route is not accepted with congestion.
global_route \
  -guide_file             $build_dir/5_1_grt.guide \
  -congestion_report_file $build_dir/5_1_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
report_scene_slacks "at global route"

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -guide_file $build_dir/5_1_grt.guide

# ASAP7's technology LEF holds no antenna rules, so this count is a record.
set antenna_count [check_antennas]
puts "Antenna violations on global routes: $antenna_count"

check_placement -verbose
global_connect
check_supply_pins

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_design_area
report_cell_mix
report_clock_skew -setup -digits 1
report_clock_skew -hold  -digits 1
report_clock_latency -digits 1
report_scene_slacks "after repair on global routes"
report_tns -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes func_ss -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes func_ff -format full_clock_expanded -fields {fanout cap slew} -digits 1

write_db $build_dir/5_1_grt.odb
