# ============================================================================
# timing.tcl
# Copy-build paths of a walker layout at one corner
# ============================================================================

source flow/settings.tcl
source flow/procs.tcl
source flow/repl_walker/settings.tcl
set_thread_count 4

read_db $::env(TIMING_DB)
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $::env(TIMING_SPEF)

# ----------------------------------------------------------------------------
# Whole block
# ----------------------------------------------------------------------------

puts "corner $corner_tag, layout $::env(TIMING_DB), parasitics $::env(TIMING_SPEF)"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Copy build
# ----------------------------------------------------------------------------

set endpoints {
  u_copy_build.copy_valid$_DFF_P_
  u_copy_build.copy_desc[78]$_DFF_P_
  u_copy_build.copy_desc[79]$_DFF_P_
  u_walk_loop.credit_count[0]$_DFF_P_
  u_walk_loop.credit_count[1]$_DFF_P_
  u_walk_loop.credit_count[2]$_DFF_P_
  u_copy_build.u_copy_gate.u_icg
}
if {[info exists ::env(TIMING_ENDPOINTS)]} {
  set endpoints [concat $endpoints $::env(TIMING_ENDPOINTS)]
}
foreach name $endpoints {
  set inst [get_cells -quiet $name]
  if {$inst eq ""} {
    puts "endpoint $name: not in the layout"
    continue
  }
  set pins [get_pins -quiet -of_objects $inst -filter "direction == input"]
  report_checks -path_delay max -to $pins -format end -digits 1
}

if {[info exists ::env(TIMING_THROUGH)]} {
  foreach net $::env(TIMING_THROUGH) {
    report_checks -path_delay max -through [get_nets $net] -digits 1 -fields {fanout cap slew}
  }
}

if {[info exists ::env(TIMING_PATHS)]} {
  foreach name $::env(TIMING_PATHS) {
    set pins [get_pins -quiet -of_objects [get_cells $name] -filter "direction == input"]
    report_checks -path_delay max -to $pins -digits 1 -fields {fanout cap slew}
  }
}
