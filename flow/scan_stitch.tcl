# ============================================================================
# scan_stitch.tcl
# Scan chains by location after global placement
# ============================================================================

source flow/settings.tcl
source flow/procs.tcl
source flow/$level/settings.tcl
set_thread_count $thread_count

read_db $build_dir/2_2_gpl.odb

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------

set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_root [$inst findITerm CLK]]
  if {$domain == ""} {
    error "no clock port found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $domain [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst]
}

foreach domain [dict keys $flops] {
  if {[lsearch -index 0 $scan_chains $domain] < 0} {
    error "scan flops on clock $domain, which has no chains in the settings"
  }
}

# ----------------------------------------------------------------------------
# Order and stitch
# ----------------------------------------------------------------------------

# A serpentine over horizontal stripes, cut into equal parts, keeps every
# chain in one compact region and the lengths within one flop.
set die         [$block getDieArea]
set die_area    [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set report      {}

foreach chain_set $scan_chains {
  lassign $chain_set domain count first_port
  if {![dict exists $flops $domain]} {
    error "no scan flops on clock $domain"
  }
  set members [dict get $flops $domain]
  set total   [llength $members]
  set stripe  [snap_up [expr {sqrt(3.0 * $die_area / $total)}] $row_height]
  set ordered {}
  foreach member [lsort -real -index 1 $members] {
    lassign $member x y inst
    set band [expr {int($y / $stripe)}]
    set key  [expr {$band % 2 ? -$x : $x}]
    lappend ordered [list $band $key $inst $x $y]
  }
  set ordered [lsort -integer -index 0 [lsort -real -index 1 $ordered]]

  for {set chain 0} {$chain < $count} {incr chain} {
    set start [expr {$chain * $total / $count}]
    set end   [expr {($chain + 1) * $total / $count - 1}]
    set port  [expr {$first_port + $chain}]
    set net   [port_net "scan_in\[$port\]"]
    set wire  0.0
    set last  {}
    foreach member [lrange $ordered $start $end] {
      lassign $member band key inst x y
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
      if {[llength $last] > 0} {
        set wire [expr {$wire + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
      }
      set last [list $x $y]
    }
    connect_output_port "scan_out\[$port\]" $net
    lappend report [list $port $domain [expr {$end - $start + 1}] $wire]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "Scan chains of $level"
puts [format "  %-6s %-10s %8s %12s" chain clock flops "wire um"]
foreach line $report {
  lassign $line port domain length wire
  puts [format "  %-6d %-10s %8d %12.0f" $port $domain $length $wire]
}

write_db $build_dir/2_3_stitch.odb
