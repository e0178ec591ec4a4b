# ============================================================================
# floorplan.tcl
# Outline, partitions, pins and taps of p2mp_top
# ============================================================================

source flow/settings.tcl
source flow/procs.tcl
source flow/$level/settings.tcl
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Netlist and partition abstracts
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
foreach lib [concat $cell_libs $macro_libs $block_libs] {
  read_liberty $lib
}
read_verilog $build_dir/synth.v
link_design $level

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set db     [ord::get_db]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set slice  [$db findMaster lsp_slice]
set walker [$db findMaster repl_walker]
set slice_width   [expr {[$slice getWidth] / double($dbu)}]
set slice_height  [expr {[$slice getHeight] / double($dbu)}]
set walker_width  [expr {[$walker getWidth] / double($dbu)}]
set walker_height [expr {[$walker getHeight] / double($dbu)}]

set slices  [cells_by_name lsp_slice]
set walkers [get_cells -filter "ref_name == repl_walker" *]
if {[llength $slices] != 4 || [llength $walkers] != 1} {
  error "expected four lsp_slice and one repl_walker, found [llength $slices] and [llength $walkers]"
}

# Slices in a row behind the south port strip, the walker above them under
# the egress strip, with the ring and failure-map logic beside the walker.
set row_width   [expr {4 * $slice_width + 3 * $slice_gap}]
set die_width   [snap_up [expr {$row_width + 2 * $side_strip}] $macro_grid]
set die_height  [snap_up [expr {$port_strip + $slice_height + $walker_gap + $walker_height + $egress_strip}] $macro_grid]

lassign [netlist_areas] cell_area cell_count block_area
set cell_budget [expr {$cell_area * (1.0 + $repair_allowance)}]
set free_area   [expr {$die_width * $die_height - $block_area}]

puts "Outline derivation of $level"
puts [format "  slice %.3f x %.2f um, walker %.3f x %.2f um" $slice_width $slice_height $walker_width $walker_height]
puts [format "  width: 4 x %.3f + 3 x %.1f + 2 x %.1f = %.2f, snapped %.2f um" \
  $slice_width $slice_gap $side_strip [expr {$row_width + 2 * $side_strip}] $die_width]
puts [format "  height: %.1f + %.2f + %.1f + %.2f + %.1f = %.2f, snapped %.2f um" \
  $port_strip $slice_height $walker_gap $walker_height $egress_strip \
  [expr {$port_strip + $slice_height + $walker_gap + $walker_height + $egress_strip}] $die_height]
puts [format "  own cells %6d, %.1f um2, %.1f um2 with %2.0f%% allowance" \
  $cell_count $cell_area $cell_budget [expr {100 * $repair_allowance}]]
puts [format "  free area %.1f um2, own logic density %.1f%%" $free_area [expr {100 * $cell_budget / $free_area}]]
puts [format "  outline %.2f x %.2f um, aspect %.2f" $die_width $die_height [expr {$die_height / $die_width}]]

initialize_floorplan \
  -die_area  "0 0 $die_width $die_height" \
  -core_area "0 0 $die_width $die_height" \
  -site      $site
source $tracks_script

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Block origins stay on a 0.432 um grid, which keeps the partitions' M4 and
# M5 pins on the top's tracks and their edges on the site grid.
set block_grid 0.432
set slice_x0 [snap_up [expr {($die_width - $row_width) / 2.0}] $block_grid]
set slice_y  [snap_up $port_strip $block_grid]
foreach block $slices index {0 1 2 3} {
  set x [snap_up [expr {$slice_x0 + $index * ($slice_width + $slice_gap)}] $block_grid]
  place_macro -macro_name [get_full_name $block] -location "$x $slice_y" -orientation R0 -exact
}
set walker_x [snap_up [expr {($die_width - $walker_width) / 2.0}] $block_grid]
set walker_y [expr {floor(($slice_y + $slice_height + $walker_gap) / $block_grid) * $block_grid}]

# The router takes an access point on an edge pin only where an M2 track
# crosses the pin with half a wire width to spare. On a multiple of the row
# height the track runs along the walker's north edge and its M3 pins get
# none (DRT-0073), so the walker steps down by the M4 pitch, which keeps
# its side pins on track, until every edge pin is crossed.
set m2        [[ord::get_db_tech] findLayer M2]
set m2_tracks [[[ord::get_db_block] findTrackGrid $m2] getGridY]
set m2_margin [expr {[$m2 getWidth] / 2}]
set pin_spans {}
foreach mterm [$walker getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] == "M3"} {
        lappend pin_spans [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set pin_spans [lsort -unique $pin_spans]
set step [expr {round([[[ord::get_db_tech] findLayer $pin_layer_h] getPitch])}]
set y    [expr {round($walker_y * $dbu)}]
for {set tries 0} {$tries < 20} {incr tries} {
  set crossed 1
  foreach span $pin_spans {
    lassign $span low high
    set found 0
    foreach track $m2_tracks {
      if {$track >= $y + $low + $m2_margin && $track <= $y + $high - $m2_margin} {
        set found 1
        break
      }
    }
    if {!$found} {
      set crossed 0
      break
    }
  }
  if {$crossed} {
    break
  }
  set y [expr {$y - $step}]
}
if {!$crossed} {
  error "no walker position within [expr {20 * $step / double($dbu)}] um crosses every edge pin with an M2 track"
}
set walker_y [expr {$y / double($dbu)}]
puts [format "  walker at y %.3f um, channel %.3f um" $walker_y [expr {$walker_y - $slice_y - $slice_height}]]
place_macro -macro_name [get_full_name [lindex $walkers 0]] -location "$walker_x $walker_y" -orientation R0 -exact

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Taps, keep-outs and blockages
# ----------------------------------------------------------------------------

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $row_halo \
  -halo_width_y   $row_halo \
  -row_min_width  4.0

lassign [tap_area] tap_actual tap_count
puts [format "  taps placed           %6d       %10.1f um2" $tap_count $tap_actual]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set_routing_layers -signal [join $signal_layers -]
constrain_pins

# Each ingress port group stands under its own slice, in slice order.
foreach block $slices index {0 1 2 3} {
  set box   [[odb::dbBlock_findInst [ord::get_db_block] [get_full_name $block]] getBBox]
  set left  [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  set_io_pin_constraint -pin_names [ports_matching [list "ing${index}_*"]] -region bottom:$left-$right
}
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -corner_avoidance 1.0 \
  -min_distance $pin_spacing -min_distance_in_tracks

write_db $build_dir/1_floorplan.odb
