# ============================================================================
# floorplan.tcl
# Outline, macros, pins and taps of lsp_slice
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
set macro_height 84.0

# Two columns of two macros set the height, with a south band for the
# queue and hash. The width, and so the match channel, follows from the area.
set column_height [expr {2 * $macro_height}]
set die_height    [snap_up [expr {$column_height + $south_band}] $macro_grid]

# Cell budget (flow/procs.tcl); before the freeze, the taps of every row:
# four at the row ends and macro edges and one each tap distance.
lassign [outline_budget $cell_area $macro_area {{budget} {
  set tap_unit  [expr {0.108 * $::row_height}]
  set width_try [expr {($budget + $::macro_area) / $::utilization / $::die_height}]
  expr {$::die_height / $::row_height * (4 + ceil($width_try / $::tap_distance)) * $tap_unit}
}}] cell_budget tap_budget core_area
set die_width   [snap_up [expr {$core_area / $die_height}] $site_width]
set channel     [expr {$die_width - 2 * $macro_width}]

puts "Outline derivation of $level"
puts_outline_budget $cell_count $cell_area $cell_budget $tap_budget
puts [format "  macros                %6d       %10.1f um2" [llength $macros] $macro_area]
puts [format "  core at %2.0f%%                     %10.1f um2" [expr {100 * $utilization}] $core_area]
puts [format "  height: 2 x %.1f + %.1f = %.2f, snapped %.2f um" \
  $macro_height $south_band [expr {$column_height + $south_band}] $die_height]
puts [format "  width: %.1f / %.2f = %.2f, snapped %.3f um, match channel %.2f um" \
  $core_area $die_height [expr {$core_area / $die_height}] $die_width $channel]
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

# The west column is mirrored, so both pin edges face the match channel.
# The lower macro of each column stands a grid step below the upper one,
# taken from the south band: abutting, the upper macro's rd_out[0] pin lay
# within wide-metal spacing of the lower one's M4 obstruction.
foreach macro $macros orient $macro_orient index {0 1 2 3} {
  set column [expr {$index / 2}]
  set row [expr {$index % 2}]
  set x [expr {$column ? $die_width - $macro_width : 0.0}]
  set y [expr {$die_height - ($row + 1) * $macro_height - $row * $stack_gap}]
  place_macro -macro_name [get_full_name $macro] -location "$x $y" -orientation $orient -exact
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
