# ============================================================================
# global_place.tcl
# Timing-driven global placement
# ============================================================================

source flow/settings.tcl
source flow/procs.tcl
source flow/$level/settings.tcl
set_thread_count $thread_count

read_db $build_dir/2_1_swap.odb
source flow/timing.tcl

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/2_2_gpl.odb
