# ============================================================================
# place.tcl
# Legal placement with design and setup repair at SS
# ============================================================================

source flow/settings.tcl
source flow/procs.tcl
source flow/$level/settings.tcl
set_thread_count $thread_count

read_db $build_dir/2_3_stitch.odb
source flow/timing.tcl

# ----------------------------------------------------------------------------
# Port buffers and legal placement
# ----------------------------------------------------------------------------

buffer_ports
detailed_placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# scan_en is held by case analysis in mode func, so it is buffered on request.
repair_design -case_ports
repair_timing -setup -skip_pin_swap

detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_cell_mix
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1

if {$loop_macros} {
  set loop_cells [get_cells -filter "ref_name == $macro_master" *]
  puts "Walk-loop paths, bank read data to bank address"
  report_checks -from $loop_cells -to $loop_cells -path_delay max -group_path_count 4 \
    -endpoint_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 1
}

write_db $build_dir/3_place.odb
write_def $build_dir/placed.def
