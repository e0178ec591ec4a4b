# ============================================================================
# route.tcl
# Functional ECO on the walker's routed database
# ============================================================================

source flow/settings.tcl
source flow/procs.tcl
source flow/$level/settings.tcl

# Results repeat exactly only at one thread count.
set_thread_count 4

set eco_dir $::env(ECO_DIR)
set patch   $::env(ECO_PATCH)

read_db $build_dir/6_final.odb
set ::clock_tree_built 1
source flow/scenes.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

set start_places [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# Fillers are taken out and put back where no new cell lands, so that the
# rest of the fill keeps its names and places.
set fillers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $filler_cells $master] >= 0} {
    lappend fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

set new_insts   {}
set touched     {}
set rewired     {}
set new_flops   {}

proc touch {net} {
  if {$net != "NULL" && $net ni $::touched} {
    lappend ::touched $net
  }
}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net == "NULL"} {
    error "ECO patch names net $name, which the layout lacks"
  }
  return $net
}

proc eco_cell {name master_name pins} {
  set master [$::db findMaster $master_name]
  if {$master == "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net_name} $pins {
    set net [find_net $net_name]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend ::new_insts $inst
}

proc eco_rewire {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  if {$inst == "NULL"} {
    error "ECO patch names instance $inst_name, which the layout lacks"
  }
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [find_net $net_name]
  $iterm connect $net
  touch $net
  lappend ::rewired "$inst_name/$pin"
}

proc eco_port {port net_name} {
  error "ECO patch changes the driver of port $port, which stays frozen"
}

proc eco_flop {name master_name data output} {
  set master [$::db findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  [$inst findITerm D] connect [find_net $data]
  [$inst findITerm QN] connect [find_net $output]
  touch [find_net $data]
  touch [find_net $output]
  lappend ::new_insts $inst
  lappend ::new_flops $inst
}

source $patch
puts "ECO patch: [llength $new_insts] instances added, [llength $rewired] pins rewired"

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------

proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] != "CORE" || [$master isSequential]} {
    return 0
  }
  set name [$master getName]
  return [expr {![string match TAPCELL* $name] && ![string match ICG* $name]}]
}

set removed {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    if {![is_logic $inst]} {
      continue
    }
    set used 0
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net == "NULL"} {
        continue
      }
      lappend outputs $net
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        set used 1
      }
    }
    if {$used || [llength $outputs] == 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] == "SIGNAL"} {
        touch $net
      }
    }
    lappend removed [$inst getName]
    set new_index [lsearch -exact $new_insts $inst]
    if {$new_index >= 0} {
      set new_insts [lreplace $new_insts $new_index $new_index]
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
      set index [lsearch -exact $touched $net]
      if {$index >= 0} {
        set touched [lreplace $touched $index $index]
      }
      odb::dbNet_destroy $net
    }
    set sweeping 1
  }
}
puts "ECO sweep: [llength $removed] dead gates removed"

# ----------------------------------------------------------------------------
# First places of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the centre of the placed cells on its nets, and
# cells that meet only new cells follow in later rounds.
proc net_centre {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer == $inst || [$peer getPlacementStatus] == "NONE" || [$peer getPlacementStatus] == "UNPLACED"} {
        continue
      }
      if {[$net getITermCount] > 12 && [[$peer getMaster] isBlock]} {
        continue
      }
      lassign [$peer getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_insts {
    set centre [net_centre $inst]
    if {[llength $centre] == 2} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_insts {
  if {[$inst getPlacementStatus] == "NONE"} {
    error "new cell [$inst getName] has no placed neighbour"
  }
}

# ----------------------------------------------------------------------------
# Clock leaf and scan chain of each new flip-flop
# ----------------------------------------------------------------------------

# A leaf of ungated clk: its driver traces back through buffers alone to
# the clk port.
proc ungated {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] == "clk"}]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == {}} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

set leaves {}
set scan_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $new_flops} {
    continue
  }
  lappend scan_flops $inst
  set net [[$inst findITerm CLK] getNet]
  if {$net ni $leaves} {
    lappend leaves $net
  }
}
set ungated_leaves [lmap net $leaves {expr {[ungated $net] ? $net : [continue]}}]
puts "ECO clock: [llength $ungated_leaves] of [llength $leaves] flop leaves are ungated clk"

# Chains as stitched: each scan_in port leads through buffers to the SI pin
# of its first flop, and each flop's QN on to the next. Repair may move an
# SI load behind a pair of inverters, so inverters are followed too and an
# SI pin counts only behind an even number of them.
proc next_scan_flop {net depth inverted} {
  if {$depth > 8} {
    return {}
  }
  if {!$inverted} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin == "SI" && [string match SDFH* $master]} {
        return $inst
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master]} {
      set found [next_scan_flop [[$inst findITerm Y] getNet] [expr {$depth + 1}] $inverted]
    } elseif {[string match INV* $master]} {
      set found [next_scan_flop [[$inst findITerm Y] getNet] [expr {$depth + 1}] [expr {!$inverted}]]
    } else {
      continue
    }
    if {$found != {}} {
      return $found
    }
  }
  return {}
}

set chain_of     [dict create]
set chain_length [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  while {[set flop [next_scan_flop $net 0 0]] != {}} {
    if {[dict exists $chain_of $flop]} {
      error "scan chain $chain runs into [$flop getName] twice"
    }
    dict set chain_of $flop $chain
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  dict set chain_length $chain $length
}
if {[dict size $chain_length] == 0} {
  error "no scan chain found from the scan_in ports"
}
set shortest [tcl::mathfunc::min {*}[dict values $chain_length]]
puts "ECO scan: chains [dict get $chain_length] before the new flops"

foreach flop $new_flops {
  lassign [$flop getLocation] x y

  # Nearest flop on an ungated leaf
  set best {}
  foreach inst $scan_flops {
    set net [[$inst findITerm CLK] getNet]
    if {$net ni $ungated_leaves} {
      continue
    }
    set d [distance $inst $x $y]
    if {$best == {} || $d < [lindex $best 0]} {
      set best [list $d $inst]
    }
  }
  if {$best == {}} {
    error "no ungated clk leaf for [$flop getName]"
  }
  set neighbour [lindex $best 1]
  set leaf [[$neighbour findITerm CLK] getNet]
  [$flop findITerm CLK] connect $leaf
  touch $leaf

  # Nearest link on a shortest chain of the level, so that the chains stay
  # within one flop of each other and the longest sets the shift time.
  set best {}
  foreach inst $scan_flops {
    if {![dict exists $chain_of $inst] || [dict get $chain_length [dict get $chain_of $inst]] != $shortest} {
      continue
    }
    set out [[$inst findITerm QN] getNet]
    set successor {}
    foreach iterm [$out getITerms] {
      if {[$iterm getMTerm] != "NULL" && [[$iterm getMTerm] getName] == "SI"} {
        set successor [$iterm getInst]
      }
    }
    if {$successor == {}} {
      continue
    }
    set d [distance $inst $x $y]
    if {$best == {} || $d < [lindex $best 0]} {
      set best [list $d $inst $successor]
    }
  }
  lassign $best d previous successor
  set chain [dict get $chain_of $previous]
  dict incr chain_length $chain
  set shortest [tcl::mathfunc::min {*}[dict values $chain_length]]
  [$flop findITerm SI] connect [[$previous findITerm QN] getNet]
  [$flop findITerm SE] connect [[$previous findITerm SE] getNet]
  set successor_si [$successor findITerm SI]
  $successor_si disconnect
  $successor_si connect [[$flop findITerm QN] getNet]
  touch [[$previous findITerm QN] getNet]
  touch [[$previous findITerm SE] getNet]
  puts "ECO flop [$flop getName]: clock leaf [$leaf getName] (beside [$neighbour getName]),\
        scan between [$previous getName] and [$successor getName] in chain $chain"
}

# Chain table in the form of the stitch stage's report, for the scan shift
# simulation. The walker's chains are all on clk.
set report [open $eco_dir/scan_chains.rpt w]
puts $report "Scan chains of $level"
puts $report [format "  %-6s %-12s %6s" chain clock flops]
foreach chain [lsort -integer [dict keys $chain_length]] {
  puts $report [format "  %-6s %-12s %6d" $chain clk [dict get $chain_length $chain]]
}
close $report

# ----------------------------------------------------------------------------
# Sizes and buffers of the new logic
# ----------------------------------------------------------------------------

# The copied gates keep the sizes that synthesis chose for its own netlist.
# Repair sizes them and buffers their nets while every start cell is held
# as it is.
estimate_parasitics -placement
set held [get_cells *]
set_dont_touch $held
foreach inst $new_insts {
  unset_dont_touch [get_cells [$inst getName]]
}
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
unset_dont_touch $held

foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]] && $inst ni $new_insts} {
    lappend new_insts $inst
  }
}
puts "ECO repair: [llength $new_insts] instances added in all"

# ----------------------------------------------------------------------------
# Legalization of the new cells alone
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {$inst ni $new_insts} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] != [$inst getLocation]} {
    lappend moved $name
  }
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# Fill back where no new cell stands, then in the gaps
set kept_fill 0
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set x2 [expr {$x + [$master getWidth]}]
  set y2 [expr {$y + [$master getHeight]}]
  set free 1
  foreach inst $new_insts {
    set box [$inst getBBox]
    if {[$box xMin] < $x2 && [$box xMax] > $x && [$box yMin] < $y2 && [$box yMax] > $y} {
      set free 0
      break
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr kept_fill
  }
}
filler_placement $filler_cells
puts "ECO fill: $kept_fill of [llength $fillers] fillers kept in place"

# ----------------------------------------------------------------------------
# Route of the touched nets
# ----------------------------------------------------------------------------

set rerouted 0
foreach net $touched {
  if {[$net getSigType] == "POWER" || [$net getSigType] == "GROUND"} {
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}

global_route -end_incremental -guide_file $eco_dir/5_1_grt.guide

set signal_range [join $signal_layers -]
set_routing_layers -signal $signal_range -clock $signal_range
detailed_route \
  -output_drc           $eco_dir/5_2_route_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer    [lindex $signal_layers end] \
  -verbose              1

set marker_count 0
if {[file exists $eco_dir/5_2_route_drc.rpt]} {
  set report [open $eco_dir/5_2_route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr marker_count
    }
  }
  close $report
}

global_connect
check_placement -verbose
check_supply_pins

# ----------------------------------------------------------------------------
# Routed views
# ----------------------------------------------------------------------------

write_db  $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog -remove_cells $filler_cells $eco_dir/6_final.v
write_sdc -mode func  $eco_dir/6_final.func.sdc
write_sdc -mode shift $eco_dir/6_final.shift.sdc

set views [open $eco_dir/6_final.views w]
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
write_spef $eco_dir/6_final.spef
read_spef  $eco_dir/6_final.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set figures [open $eco_dir/eco_figures.txt w]
puts $figures [format "%-24s %d" cells_added   [llength $new_insts]]
puts $figures [format "%-24s %d" cells_removed [llength $removed]]
puts $figures [format "%-24s %d" cells_moved   [llength $moved]]
puts $figures [format "%-24s %d" pins_rewired  [llength $rewired]]
puts $figures [format "%-24s %d" nets_rerouted $rerouted]
puts $figures [format "%-24s %d" route_markers $marker_count]
close $figures
puts "ECO figures"
puts [exec cat $eco_dir/eco_figures.txt]

report_design_area
report_scene_slacks "after the ECO, extracted"
report_tns -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes func_ss -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes func_ff -format full_clock_expanded -fields {fanout cap slew} -digits 1

if {[llength $new_insts] + [llength $moved] > 200} {
  error "ECO: [expr {[llength $new_insts] + [llength $moved]}] instances added or moved, over 200"
}
if {$marker_count > 0} {
  error "ECO: $marker_count detailed route violations"
}
