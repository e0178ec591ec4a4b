# ============================================================================
# view.tcl
# One flow view script at the ECO's thread count
# ============================================================================

# The flow's scripts set the thread count of the flow settings, which would
# change the ECO's results, so the count is held at four here.
rename set_thread_count flow_set_thread_count
proc set_thread_count {count} {
  flow_set_thread_count 4
}
flow_set_thread_count 4

source $::env(VIEW_SCRIPT)
