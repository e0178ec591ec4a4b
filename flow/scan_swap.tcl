# ============================================================================
# scan_swap.tcl
# Replace flip-flops by scan flip-flops of the same drive
# ============================================================================

source flow/settings.tcl
source flow/procs.tcl
source flow/$level/settings.tcl
set_thread_count $thread_count

read_db $build_dir/1_pdn.odb

set block    [ord::get_db_block]
set db       [ord::get_db]
set scan_en  [[$block findBTerm scan_en] getNet]
set swapped  [dict create]
set skipped  {}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Each flop is rebuilt under its own name, because the scan master has more
# pins than the plain one and the database cannot swap between them.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL|R)$} $master_name -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  if {[is_synchronizer $inst]} {
    lappend skipped $name
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set status [$inst getPlacementStatus]
  set origin [$inst getOrigin]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if {$net == "NULL" && $pin == "QN"} {
      set net [odb::dbNet_create $block ${name}_qn]
    }
    if {$net != "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en

  # Until the chains are stitched, each flop shifts from its own output.
  [$scan_inst findITerm SI] connect [[$scan_inst findITerm QN] getNet]
  if {$status != "NONE" && $status != "UNPLACED"} {
    $scan_inst setOrigin {*}$origin
    $scan_inst setPlacementStatus $status
  }
  dict incr swapped "$master_name -> [$scan_master getName]"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "Scan swap of $level"
dict for {change count} $swapped {
  puts [format "  %-50s %6d" $change $count]
}
puts [format "  %-50s %6d" "synchronizer flops kept" [llength $skipped]]
foreach name $skipped {
  puts "    $name"
}
if {$sync_expected && [llength $skipped] == 0} {
  error "no synchronizer flop found in $level"
}
if {[dict size $swapped] == 0} {
  error "no flip-flop swapped in $level"
}

global_connect
check_supply_pins
write_db $build_dir/2_1_swap.odb
