# ============================================================================
# floorplan.tcl
# Outline, macros, pins and taps of repl_walker
# ============================================================================

source flow/settings.tcl
source flow/procs.tcl
source flow/$level/settings.tcl
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}
read_verilog $build_dir/synth.v
link_design $level

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

lassign [netlist_areas] cell_area cell_count macro_area
set macros [cells_by_name $macro_master]
if {[llength $macros] != $macro_count} {
  error "expected $macro_count $macro_master instances, found [llength $macros]"
}
set macro_width  16.72
set macro_height 42.0

# The row of eight macros sets the width: four facing pairs, each with its
# pin channel, and a margin at both ends for the cfg and fail_map logic. The
# height is then rounded to the macro grid and the width follows the area.
set pair_width  [expr {2 * $macro_width + $pin_channel}]
set row_width   [expr {4 * $pair_width}]
set width_try   [expr {$row_width + 2 * $edge_margin}]

# Cell budget (flow/procs.tcl); before the freeze, the taps of every row:
# two at the row ends and one each tap distance.
lassign [outline_budget $cell_area $macro_area {{budget} {
  set tap_unit   [expr {0.108 * $::row_height}]
  set height_try [expr {($budget + $::macro_area) / $::utilization / $::width_try}]
  expr {$height_try / $::row_height * (2 + ceil($::width_try / $::tap_distance)) * $tap_unit}
}}] cell_budget tap_budget core_area
set die_height  [expr {round($core_area / $width_try / $macro_grid) * $macro_grid}]
set die_width   [snap_up [expr {$core_area / $die_height}] $site_width]
set margin      [expr {($die_width - $row_width) / 2.0}]
if {$margin < $edge_margin / 2.0} {
  error "outline $die_width x $die_height leaves only $margin um beside the macro row"
}

puts "Outline derivation of $level"
puts_outline_budget $cell_count $cell_area $cell_budget $tap_budget
puts [format "  macros                %6d       %10.1f um2" [llength $macros] $macro_area]
puts [format "  core at %2.0f%%                     %10.1f um2" [expr {100 * $utilization}] $core_area]
puts [format "  width for the row: 4 x (2 x %.2f + %.1f) + 2 x %.1f = %.2f um" \
  $macro_width $pin_channel $edge_margin $width_try]
puts [format "  height: %.1f / %.2f = %.2f, rounded to %.2f um" \
  $core_area $width_try [expr {$core_area / $width_try}] $die_height]
puts [format "  width: %.1f / %.2f = %.2f, snapped %.3f um, end margins %.2f um" \
  $core_area $die_height [expr {$core_area / $die_height}] $die_width $margin]
puts [format "  outline %.2f x %.2f um, utilization at the budget %.1f%%" $die_width $die_height \
  [expr {100 * ($cell_budget + $tap_budget + $macro_area) / ($die_width * $die_height)}]]

initialize_floorplan \
  -die_area  "0 0 $die_width $die_height" \
  -core_area "0 0 $die_width $die_height" \
  -site      $site
source $tracks_script

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# West macro of each pair is mirrored, so both pin edges face the channel.
set row_start [expr {($die_width - $row_width) / 2.0}]
set macro_y   [expr {$die_height - $macro_height}]
foreach macro $macros orient $macro_orient index {0 1 2 3 4 5 6 7} {
  set pair [expr {$index / 2}]
  set side [expr {$index % 2}]
  set x [expr {$row_start + $pair * $pair_width + $side * ($macro_width + $pin_channel)}]
  place_macro -macro_name [get_full_name $macro] -location "$x $macro_y" -orientation $orient -exact
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Taps and keep-outs
# ----------------------------------------------------------------------------

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $row_halo \
  -halo_width_y   $row_halo

lassign [tap_area] tap_actual tap_count
puts [format "  taps placed           %6d       %10.1f um2" $tap_count $tap_actual]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set_routing_layers -signal [join $signal_layers -]
constrain_pins
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -corner_avoidance 1.0 \
  -min_distance $pin_spacing -min_distance_in_tracks {*}[macro_pin_exclusions]

write_db $build_dir/1_floorplan.odb
