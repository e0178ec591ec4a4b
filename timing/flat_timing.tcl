# ============================================================================
# flat_timing.tcl
# Flat setup and hold with partition boundary paths
# ============================================================================

source [file join [file dirname [info script]] session.tcl]

set report_file  [need_env FLAT_REPORT]
set summary_file [need_env FLAT_SUMMARY]

# ----------------------------------------------------------------------------
# Sequential cells of each level
# ----------------------------------------------------------------------------

proc level_of {name} {
  if {[regexp {^u_slice[0-3]/} $name]} {
    return lsp_slice
  }
  if {[string match u_walker/* $name]} {
    return repl_walker
  }
  return p2mp_top
}

set sequential [dict create p2mp_top {} lsp_slice {} repl_walker {}]
foreach cell [all_registers -cells] {
  dict lappend sequential [level_of [get_full_name $cell]] $cell
}
set walker_macros {}
foreach cell [dict get $sequential repl_walker] {
  if {[string match fakeram_* [get_property $cell ref_name]]} {
    lappend walker_macros $cell
  }
}

foreach level {p2mp_top lsp_slice repl_walker} {
  if {[llength [dict get $sequential $level]] == 0} {
    fail "no registers found in $level"
  }
}
if {[llength $walker_macros] != 8} {
  fail "found [llength $walker_macros] node banks in u_walker, expected 8"
}

# Name, from and to of each crossing. Top ports are kept apart from the top
# registers, since a port path carries the port budget as well.
set top_registers [dict get $sequential p2mp_top]
set slice_cells   [dict get $sequential lsp_slice]
set walker_cells  [dict get $sequential repl_walker]
set top_inputs    [all_inputs -no_clocks]
set top_outputs   [all_outputs]

set crossings [list \
  top_to_slice   $top_registers $slice_cells \
  slice_to_top   $slice_cells   $top_registers \
  top_to_walker  $top_registers $walker_cells \
  walker_to_top  $walker_cells  $top_registers \
  walk_loop      $walker_macros $walker_macros \
  port_to_slice  $top_inputs    $slice_cells \
  slice_to_port  $slice_cells   $top_outputs \
  port_to_walker $top_inputs    $walker_cells \
  walker_to_port $walker_cells  $top_outputs]

# The two clocks share no period, so each report would repeat this warning.
suppress_msg 1010

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

set setup_wns [ps [sta::worst_slack_cmd max]]
set setup_tns [ps [sta::total_negative_slack_cmd max]]
set hold_wns  [ps [sta::worst_slack_cmd min]]
set hold_tns  [ps [sta::total_negative_slack_cmd min]]

set report [open $report_file w]
puts $report "Flat timing of p2mp_top, mode $mode, corner $corner"
puts $report ""
puts $report "Inputs"
foreach {level folder instances} $levels {
  puts $report [format "  %-12s %s/layout/final.v" $level $folder]
}
puts $report [format "  %-12s %s" sdc $sdc_file]
puts $report [format "  %-12s %s" parasitics $spef_dir]
puts $report ""
puts $report "Port delay reference pins (mean arrival over every level's registers)"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts $report "  [string map {, {  }} $key]"
}
puts $report ""
puts $report "Whole design (ps)"
puts $report [format "  %-8s %10s %10s" check WNS TNS]
puts $report [format "  %-8s %10s %10s" setup $setup_wns $setup_tns]
puts $report [format "  %-8s %10s %10s" hold $hold_wns $hold_tns]
puts $report ""
close $report

# ----------------------------------------------------------------------------
# Partition crossings
# ----------------------------------------------------------------------------

set boundary {}
foreach {name from to} $crossings {
  foreach side {max min} {
    set ends [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1]
    if {[llength $ends] == 0} {
      fail "no $side path found for crossing $name"
    }
    set end   [lindex $ends 0]
    set slack [ps [$end slack]]
    set start [get_full_name [[[$end path] start_path] pin]]
    set stop  [get_full_name [[$end path] pin]]
    dict set boundary $name $side [list $slack $start $stop]

    set check [dict get {max setup min hold} $side]
    set report [open $report_file a]
    puts $report [string repeat = 78]
    puts $report "Crossing $name, worst $check path"
    puts $report [string repeat = 78]
    close $report
    report_checks -from $from -to $to -path_delay $side -group_path_count 1 \
      -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report_file
    report_checks -from $from -to $to -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
      -format end -digits 1 >> $report_file
  }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set report [open $report_file a]
puts $report [string repeat = 78]
puts $report "Crossings (ps)"
puts $report [string repeat = 78]
puts $report [format "  %-14s %8s %8s  %s" crossing setup hold "worst setup path"]
dict for {name sides} $boundary {
  lassign [dict get $sides max] setup start stop
  lassign [dict get $sides min] hold
  puts $report [format "  %-14s %8s %8s  %s -> %s" $name $setup $hold $start $stop]
}
close $report

set line [format "flat %-5s %s  setup WNS %8s TNS %9s  hold WNS %7s TNS %8s ps" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
dict for {name sides} $boundary {
  append line [format "  %s %s/%s" $name [lindex [dict get $sides max] 0] [lindex [dict get $sides min] 0]]
}
set summary [open $summary_file w]
puts $summary $line
close $summary
puts $line
