# ============================================================================
# procs.tcl
# Helpers shared by the layout stages
# ============================================================================

# Ports whose names match any of the glob patterns
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Bits of one bus, lowest index first; names may carry escaped brackets
proc bus_bits {bus} {
  set pattern [format {^%s\\?\[([0-9]+)\\?\]$} $bus]
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Snap a length in microns up to a grid
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Standard cell and macro area of the linked netlist
proc netlist_areas {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cell_area  0.0
  set cell_count 0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
    }
  }
  return [list $cell_area $cell_count $macro_area]
}

# Standard-cell budget of a partition outline as {cells taps core}. At RTL
# freeze it is the routed cell area with taps, frozen_cell_area of the
# level's settings (doc/plan.rst section 10.1.1); before it, the netlist's
# cell area with the repair allowance, and the taps that the level's
# tap_estimate, a lambda of that budget, gives.
proc outline_budget {cell_area macro_area tap_estimate} {
  if {[info exists ::frozen_cell_area]} {
    set cells $::frozen_cell_area
    set taps  0.0
  } else {
    set cells [expr {$cell_area * (1.0 + $::repair_allowance)}]
    set taps  [apply $tap_estimate $cells]
  }
  return [list $cells $taps [expr {($cells + $taps + $macro_area) / $::utilization}]]
}

# The budget lines of an outline derivation
proc puts_outline_budget {cell_count cell_area cell_budget tap_budget} {
  puts [format "  standard cells        %6d cells %10.1f um2" $cell_count $cell_area]
  if {[info exists ::frozen_cell_area]} {
    puts [format "  routed cells and taps, frozen    %10.1f um2" $cell_budget]
  } else {
    puts [format "  with %2.0f%% allowance              %10.1f um2" [expr {100 * $::repair_allowance}] $cell_budget]
    puts [format "  taps, estimated                  %10.1f um2" $tap_budget]
  }
}

# Pins of each die side, buses in bit order; ingress groups are placed
# by the top's own floorplan
proc constrain_pins {} {
  set placed_apart {}
  if {[info exists ::ingress_order]} {
    set placed_apart [ports_matching $::ingress_order]
  }
  foreach {side edge} {south bottom north top east right west left} {
    set names {}
    foreach name [ports_matching [set ::pins_$side]] {
      if {[lsearch -exact $placed_apart $name] < 0} {
        lappend names $name
      }
    }
    if {[llength $names] > 0} {
      set_io_pin_constraint -pin_names $names -region $edge:*
    }
  }
  foreach bus $::ordered_buses {
    set bits [bus_bits $bus]
    if {[llength $bits] < 2} {
      error "bus $bus has no bits among the ports"
    }
    set_io_pin_constraint -group -order -pin_names $bits
  }
}

# Pin edge spans that a macro flush with the die edge covers, widened by
# the level's margin
proc macro_pin_exclusions {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set margin $::pin_macro_margin
  set options {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x1 [expr {max([$box xMin] / double($dbu) - $margin, 0.0)}]
    set x2 [expr {min([$box xMax] / double($dbu) + $margin, [$die xMax] / double($dbu))}]
    set y1 [expr {max([$box yMin] / double($dbu) - $margin, 0.0)}]
    set y2 [expr {min([$box yMax] / double($dbu) + $margin, [$die yMax] / double($dbu))}]
    if {[$box yMax] == [$die yMax]} {
      lappend options -exclude top:$x1-$x2
    }
    if {[$box yMin] == [$die yMin]} {
      lappend options -exclude bottom:$x1-$x2
    }
    if {[$box xMin] == [$die xMin]} {
      lappend options -exclude left:$y1-$y2
    }
    if {[$box xMax] == [$die xMax]} {
      lappend options -exclude right:$y1-$y2
    }
  }
  return $options
}

# Tap cell area and count after tapcell
proc tap_area {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] == "CORE_WELLTAP" || [$master getType] == "ENDCAP"} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr count
    }
  }
  return [list $area $count]
}

# Stop when any instance has a supply pin off its net
proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins unconnected, first: [lrange $open 0 4]"
  }
  puts "Supply pins: all connected"
}

# Flop inside a synchronizer wrapper, by flat name or by module
proc is_synchronizer {inst} {
  if {[regexp $::sync_pattern [$inst getName]]} {
    return 1
  }
  foreach module $::sync_modules {
    if {[string first $module [$inst getName]] >= 0} {
      return 1
    }
  }
  set module [$inst getModule]
  while {$module != "NULL" && $module != ""} {
    if {[lsearch -exact $::sync_modules [$module getName]] >= 0} {
      return 1
    }
    set modinst [$module getModInst]
    if {$modinst == "NULL" || $modinst == ""} {
      break
    }
    set module [$modinst getParent]
  }
  return 0
}

# Clock port that reaches a clock pin through buffers and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net == "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || $driver == ""} {
      return ""
    }
    set next "NULL"
    foreach pin {CLK A} {
      set next [[$driver getInst] findITerm $pin]
      if {$next != "NULL"} {
        break
      }
    }
    if {$next == "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Net of an input port, made if the port drives nothing yet
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm == "NULL"} {
    error "port $name not found"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Move an output port onto a net, dropping a tie cell left without loads
proc connect_output_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm == "NULL"} {
    error "port $name not found"
  }
  set old [$bterm getNet]
  if {$old != "NULL"} {
    $bterm disconnect
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm getIoType] != "OUTPUT"} {
        incr loads
      }
    }
    if {$loads == 0 && [$old getBTermCount] == 0} {
      foreach iterm [$old getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {[$old getITermCount] == 0} {
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}

# Cells by threshold flavor, with the SLVT share of the standard cells
proc report_cell_mix {} {
  set counts [dict create L 0 SL 0 R 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] == "CORE_WELLTAP" || [$master getType] == "CORE_SPACER"} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavor]} {
      dict incr counts $flavor
      incr total
    }
  }
  set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
  puts [format "Cells: %d LVT, %d SLVT, %d RVT; SLVT share %.1f%% (limit %.0f%%)" \
    [dict get $counts L] [dict get $counts SL] [dict get $counts R] $share [expr {100 * $::max_slvt_share}]]
  return $share
}

# Cell, macro and partition libraries of one corner
proc corner_libraries {corner} {
  set tag  [dict get {ss SS tt TT ff FF} $corner]
  set libs {}
  foreach vt $::cell_vts {
    foreach name $::cell_lib_files {
      lappend libs $::lib_dir/[format $name $vt $tag]
    }
  }
  set libs [concat $libs $::macro_libs]
  if {[info exists ::partitions]} {
    foreach part $::partitions {
      lappend libs $::build_root/$part/${part}_$corner.lib
    }
  }
  return $libs
}

# Worst setup and hold slack of every scene
proc report_scene_slacks {title} {
  puts "Slack by scene, $title"
  foreach scene [sta::scenes] {
    set name [$scene name]
    foreach delay {max min} check {setup hold} {
      set paths [find_timing_paths -path_delay $delay -scenes $name -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        puts [format "  %-9s %-5s no path" $name $check]
        continue
      }
      set path [lindex $paths 0]
      puts [format "  %-9s %-5s %8.1f ps  %s" $name $check [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}

# Largest fanout on the buffer tree of one input port
proc report_port_tree {name} {
  set nets  [list [[[ord::get_db_block] findBTerm $name] getNet]]
  set count 0
  set worst 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] != "INPUT"} {
          continue
        }
        incr loads
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
          incr count
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      set worst [expr {max($worst, $loads)}]
    }
    set nets $next
  }
  puts "Port $name: $count buffers in its tree, largest fanout $worst"
}

# Instances of one master, in the natural order of their names
proc cells_by_name {master} {
  set named {}
  foreach cell [get_cells -filter "ref_name == $master" *] {
    lappend named [list [get_full_name $cell] $cell]
  }
  return [lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}]
}

# Move port pins that supply shapes crowd along their edge, a track at a
# time, keeping two tracks to either neighbour
proc clear_pins_of_supplies {clearance} {
  set block     [ord::get_db_block]
  set clearance [expr {round($clearance * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set shapes    [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set parts [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
        foreach part $parts {
          set layer [$part getTechLayer]
          if {$layer != "NULL" && [$layer getType] == "ROUTING"} {
            dict lappend shapes [$layer getName] [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
          }
        }
      }
    }
  }

  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND"} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list $bterm $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set moved 0
  foreach pin $pins {
    lassign $pin bterm bpin layer x1 y1 x2 y2
    set name [$layer getName]
    if {![dict exists $shapes $name] || ![crowded [list $x1 $y1 $x2 $y2] [dict get $shapes $name] $clearance]} {
      continue
    }
    set vertical [expr {[$layer getDirection] == "VERTICAL"}]
    set pitch    [$layer getPitch]
    set center   [expr {$vertical ? ($x1 + $x2) / 2 : ($y1 + $y2) / 2}]
    set low      -1e12
    set high     1e12
    foreach other $pins {
      lassign $other - other_bpin other_layer ox1 oy1 ox2 oy2
      if {$other_bpin == $bpin || $other_layer != $layer || ($vertical ? $oy1 != $y1 : $ox1 != $x1)} {
        continue
      }
      set other_center [expr {$vertical ? ($ox1 + $ox2) / 2 : ($oy1 + $oy2) / 2}]
      if {$other_center < $center && $other_center > $low}  { set low  $other_center }
      if {$other_center > $center && $other_center < $high} { set high $other_center }
    }
    set placed 0
    foreach step {1 -1 2 -2} {
      set shift [expr {$step * $pitch}]
      if {$center + $shift - $low < 2 * $pitch || $high - $center - $shift < 2 * $pitch} {
        continue
      }
      if {$vertical} {
        set box [list [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2]
      } else {
        set box [list $x1 [expr {$y1 + $shift}] $x2 [expr {$y2 + $shift}]]
      }
      if {![crowded $box [dict get $shapes $name] $clearance]} {
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}$box
        $bpin setPlacementStatus $status
        incr moved
        set placed 1
        break
      }
    }
    if {!$placed} {
      error "pin [$bterm getName] finds no free track beside the supply shapes"
    }
  }
  puts "Pins moved clear of supply shapes: $moved"
}

# Whether a box lies closer than the clearance to any of the shapes
proc crowded {box shapes clearance} {
  lassign $box x1 y1 x2 y2
  foreach shape $shapes {
    lassign $shape sx1 sy1 sx2 sy2
    if {max($sx1 - $x2, $x1 - $sx2) < $clearance && max($sy1 - $y2, $y1 - $sy2) < $clearance} {
      return 1
    }
  }
  return 0
}
