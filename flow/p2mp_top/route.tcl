# ============================================================================
# route.tcl
# Detailed route of p2mp_top, then a hold and DRC ECO
# ============================================================================

source flow/route.tcl

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# The routed database before the ECO is kept for a restart.
file copy -force $build_dir/6_final.odb $build_dir/6_route.odb

# Nets that the router left markers on
set marked_nets {}
if {[file exists $build_dir/5_2_route_drc.rpt]} {
  set report [open $build_dir/5_2_route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni $marked_nets} {
        lappend marked_nets $name
      }
    }
  }
  close $report
}
puts "ECO: [llength $marked_nets] nets with router markers"

set block [ord::get_db_block]
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement

# Every net on a new or moved cell loses its wires, with the marked ones
set touched_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] == [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] == "SIGNAL" && $net ni $touched_nets} {
      lappend touched_nets $net
    }
  }
}
foreach name $marked_nets {
  set net [$block findNet $name]
  if {$net != "NULL" && $net ni $touched_nets} {
    lappend touched_nets $net
  }
}
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $touched_nets] nets rerouted"

global_route -end_incremental -guide_file $build_dir/5_1_grt.guide
detailed_route \
  -output_drc           $build_dir/5_2_route_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer    [lindex $signal_layers end] \
  -verbose              1

set marker_count 0
set report [open $build_dir/5_2_route_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr marker_count
  }
}
close $report
puts "Detailed route violations after ECO: $marker_count"

set antenna_count [check_antennas]
puts "Antenna violations after ECO: $antenna_count"

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supply_pins

# ----------------------------------------------------------------------------
# Routed views after the ECO
# ----------------------------------------------------------------------------

write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $filler_cells $build_dir/6_final.v
write_sdc -mode func  $build_dir/6_final.func.sdc
write_sdc -mode shift $build_dir/6_final.shift.sdc

extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/6_final.spef
read_spef  $build_dir/6_final.spef

# ----------------------------------------------------------------------------
# Reports after the ECO
# ----------------------------------------------------------------------------

report_design_area
report_cell_mix
report_clock_skew -setup -digits 1
report_clock_skew -hold  -digits 1
report_scene_slacks "after the ECO, extracted"
report_tns -digits 1
report_tns -min -digits 1
report_checks -path_delay min -scenes func_ff -format full_clock_expanded -fields {fanout cap slew} -digits 1
