# ============================================================================
# cts.tcl
# Clock trees of p2mp_top, then setup and hold repair
# ============================================================================

source flow/settings.tcl
source flow/procs.tcl
source flow/$level/settings.tcl
set_thread_count $thread_count

read_db $build_dir/3_place.odb
source flow/scenes.tcl

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The SRAM clock pins stay on the tree, which balances them with the
# registers (191 ps against 165 to 179 ps at SS). Taken off and hung on the
# nearest leaves afterwards, they spread from 69 to 239 ps.
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement

# The top's clock nets take the default rule. With the partitions covering
# most of the core the tree builder gives every level double width and
# spacing, and those nets took 13% of the horizontal wire in the channel
# between slices and walker, where the router then failed.
clock_tree_synthesis \
  -root_buf  $clock_root_buf \
  -buf_list  $clock_buffers \
  -max_skew  $clock_max_skew \
  -apply_ndr none

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean register clock arrival, which only the
# built tree gives.
set ::clock_tree_built 1
read_sdc -mode func  $func_sdc
read_sdc -mode shift $shift_sdc
estimate_parasitics -placement

report_clock_skew -setup -digits 1
report_clock_skew -hold  -digits 1
report_scene_slacks "after the tree"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin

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
report_port_tree scan_en
report_clock_skew -setup -digits 1
report_clock_skew -hold  -digits 1
report_clock_latency -digits 1
report_scene_slacks "after repair"
report_tns -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes func_ss -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes func_ff -format full_clock_expanded -fields {fanout cap slew} -digits 1

write_db $build_dir/4_cts.odb
