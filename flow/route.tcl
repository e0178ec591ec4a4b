# ============================================================================
# route.tcl
# Detailed route, fill and the routed views
# ============================================================================

source flow/settings.tcl
source flow/procs.tcl
source flow/$level/settings.tcl
set_thread_count $thread_count

read_db $build_dir/5_1_grt.odb
read_guides $build_dir/5_1_grt.guide
set ::clock_tree_built 1
source flow/scenes.tcl

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set signal_range [join $signal_layers -]
set_routing_layers -signal $signal_range -clock $signal_range

detailed_route \
  -output_drc           $build_dir/5_2_route_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer    [lindex $signal_layers end] \
  -verbose              1

set marker_count 0
if {[file exists $build_dir/5_2_route_drc.rpt]} {
  set report [open $build_dir/5_2_route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr marker_count
    }
  }
  close $report
}
puts "Detailed route violations: $marker_count"

# ASAP7's technology LEF holds no antenna rules, so this count is a record.
set antenna_count [check_antennas]
puts "Antenna violations after detailed route: $antenna_count"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supply_pins

# ----------------------------------------------------------------------------
# Routed views
# ----------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $filler_cells $build_dir/6_final.v
write_sdc -mode func  $build_dir/6_final.func.sdc
write_sdc -mode shift $build_dir/6_final.shift.sdc

# Layout views for the GDS merge
set views [open $build_dir/6_final.views w]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs $block_lefs] {
  puts $views "lef $lef"
}
foreach gds [concat $cell_gds $block_gds] {
  puts $views "gds $gds"
}
puts $views "map $layer_map"
foreach pattern $empty_masters {
  puts $views "empty $pattern"
}
close $views

extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/6_final.spef
read_spef  $build_dir/6_final.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_design_area
report_cell_mix
report_clock_skew -setup -digits 1
report_clock_skew -hold  -digits 1
report_clock_latency -digits 1
report_scene_slacks "after detailed route, extracted"
report_tns -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes func_ss -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes func_ff -format full_clock_expanded -fields {fanout cap slew} -digits 1
