# ============================================================================
# clock_skew.tcl
# Clock arrival and skew across the levels
# ============================================================================

source [file join [file dirname [info script]] session.tcl]

set report_file  [need_env FLAT_REPORT]
set summary_file [need_env FLAT_SUMMARY]

# ----------------------------------------------------------------------------
# Arrival at every clock pin
# ----------------------------------------------------------------------------

foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    fail "clock [get_name $clock] is not propagated"
  }
}

proc owner_of {name} {
  if {[regexp {^(u_slice[0-3]|u_walker)/} $name -> instance]} {
    return $instance
  }
  return top
}

# Each pin's arrival is taken midway between its early and late arrival of
# the rising edge, both derated.
set arrivals {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set name   [get_full_name $pin]
  set cell   [get_cells -of_objects $pin]
  set kind   [expr {[string match fakeram_* [get_property $cell ref_name]] ? "sram" : "register"}]
  set clocks [get_property $pin clocks]
  set early  [get_property $pin arrival_min_rise]
  set late   [get_property $pin arrival_max_rise]
  if {[llength $clocks] != 1 || ![string is double -strict $early] || ![string is double -strict $late]} {
    lappend unclocked $name
    continue
  }
  dict lappend arrivals [list [owner_of $name] [get_name $clocks] $kind] \
    [list $name [expr {($early + $late) / 2.0}] $early $late]
}
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] clock pins have no single clock arrival, first [lrange $unclocked 0 4]"
}
if {[dict size $arrivals] == 0} {
  fail "no clock arrival was computed"
}

# ----------------------------------------------------------------------------
# Statistics
# ----------------------------------------------------------------------------

proc statistics {entries} {
  set values [lmap entry $entries { lindex $entry 1 }]
  set early  [lmap entry $entries { lindex $entry 2 }]
  set late   [lmap entry $entries { lindex $entry 3 }]
  set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

proc matching {owner_pattern name_pattern {kind register} {clock clk}} {
  set found {}
  dict for {key entries} $::arrivals {
    lassign $key owner key_clock key_kind
    if {$key_clock ne $clock || $key_kind ne $kind || ![string match $owner_pattern $owner]} {
      continue
    }
    foreach entry $entries {
      if {[string match $name_pattern [lindex $entry 0]]} {
        lappend found $entry
      }
    }
  }
  return $found
}

set rule [string repeat = 78]
set report [open $report_file w]
puts $report "Clock arrival at register and SRAM clock pins of p2mp_top, mode $mode, corner $corner (ps)"
puts $report ""
puts $report $rule
puts $report "Arrival per instance"
puts $report $rule
puts $report [format "%-9s %-9s %-9s %6s %8s %8s %8s %8s %8s %8s" \
  instance clock kind pins min max mean spread early late]

set owners {top u_slice0 u_slice1 u_slice2 u_slice3 u_walker}
set summary_parts {}
foreach owner $owners {
  foreach key [lsort [dict keys $arrivals]] {
    lassign $key key_owner clock kind
    if {$key_owner ne $owner} {
      continue
    }
    lassign [statistics [dict get $arrivals $key]] count minimum maximum mean early late
    puts $report [format "%-9s %-9s %-9s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" \
      $owner $clock $kind $count $minimum $maximum $mean [expr {$maximum - $minimum}] $early $late]
    if {$clock eq "clk" && $kind eq "register"} {
      lappend summary_parts [format "%s %.1f/%.1f/%.1f" $owner $minimum $maximum $mean]
    }
  }
}

puts $report ""
puts $report $rule
puts $report "Arrival per level"
puts $report $rule
puts $report [format "%-12s %-9s %-9s %6s %8s %8s %8s %8s" level clock kind pins min max mean spread]
set level_owners {p2mp_top top lsp_slice u_slice* repl_walker u_walker}
foreach clock {clk ring_clk} {
  set clock_pins 0
  foreach {level owner} $level_owners {
    foreach kind {register sram} {
      set entries [matching $owner * $kind $clock]
      if {[llength $entries] == 0} {
        continue
      }
      lassign [statistics $entries] count minimum maximum mean
      incr clock_pins $count
      puts $report [format "%-12s %-9s %-9s %6d %8.1f %8.1f %8.1f %8.1f" \
        $level $clock $kind $count $minimum $maximum $mean [expr {$maximum - $minimum}]]
      if {$clock eq "ring_clk" && $kind eq "register"} {
        lappend summary_parts [format "%s ring_clk %.1f/%.1f/%.1f" $owner $minimum $maximum $mean]
      }
    }
  }
  if {$clock_pins == 0} {
    fail "no register of $clock has a clock arrival"
  }
}

# ----------------------------------------------------------------------------
# Skew between groups of registers
# ----------------------------------------------------------------------------

# Name, launching group and capturing group. Skew is capture minus launch,
# so a positive figure helps setup on that crossing and costs hold.
set pairs {
  "top to slice 0"              top      *                         u_slice0 *
  "top to slice 1"              top      *                         u_slice1 *
  "top to slice 2"              top      *                         u_slice2 *
  "top to slice 3"              top      *                         u_slice3 *
  "top to walker"               top      *                         u_walker *
  "slice results to merge"      u_slice* u_slice?/u_result.*       top      u_merge.*
  "merge to walker tree queue"  top      u_merge.tree_*            u_walker u_walker/u_tree_queue.*
  "walker copy build to egress" u_walker u_walker/u_copy_build.*   top      u_egress.*
  "failure map to walk loop"    top      u_fail_map.*              u_walker u_walker/u_walk_loop.*
}

puts $report ""
puts $report $rule
puts $report "Skew between register groups, clk (capture minus launch)"
puts $report $rule
puts $report [format "%-28s %6s %6s %8s %8s %8s %8s" pair launch capture "mean" least most "abs max"]
foreach {name launch_owner launch capture_owner capture} $pairs {
  set launch_entries  [matching $launch_owner $launch]
  set capture_entries [matching $capture_owner $capture]
  if {[llength $launch_entries] == 0 || [llength $capture_entries] == 0} {
    fail "pair $name: no clk register matches $launch or $capture"
  }
  lassign [statistics $launch_entries]  launch_count  launch_min  launch_max  launch_mean
  lassign [statistics $capture_entries] capture_count capture_min capture_max capture_mean
  set least [expr {$capture_min - $launch_max}]
  set most  [expr {$capture_max - $launch_min}]
  set worst [expr {max(abs($least), abs($most))}]
  puts $report [format "%-28s %6d %6d %8.1f %8.1f %8.1f %8.1f" \
    $name $launch_count $capture_count [expr {$capture_mean - $launch_mean}] $least $most $worst]
}
close $report

set line [format "skew %-5s %s  registers min/max/mean ps: %s" $mode $corner [join $summary_parts ", "]]
set summary [open $summary_file w]
puts $summary $line
close $summary
puts $line
