# ============================================================================
# synth.tcl
# Synthesis of one level at the slow corner
# ============================================================================

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

# gatesyn tools/synth.tcl TOP OUT_DIR SDC THREADS [-reset PORT]... [-blackbox MODULE]... FILES...
set argv [lassign $argv top out_dir sdc threads]
set resets {}
set boxes  {}
while {[lindex $argv 0] in {-reset -blackbox}} {
  set argv [lassign $argv option name]
  if {$option eq "-reset"} {
    lappend resets $name
  } else {
    lappend boxes $name
  }
}
set sources $argv
if {$top eq "" || $out_dir eq "" || $sdc eq "" || ![llength $sources]} {
  error "usage: gatesyn tools/synth.tcl TOP OUT_DIR SDC THREADS \[-reset PORT\]... \[-blackbox MODULE\]... FILES..."
}
file mkdir $out_dir
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT comes first, so that it sets the units and gives every flip-flop and
# clock gate. SLVT adds only combinational cells, and the macros come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz      \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz  \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz      \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz  \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib        \
  $lib_dir/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz     \
  $lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz     \
  $lib_dir/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
  $lib_dir/fakeram_256x128.lib                           \
  $lib_dir/fakeram_256x64.lib                            \
]
foreach library $libraries {
  read_liberty $library
}

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------

# DFFHQx4 has no scan twin, negative-edge and scan flip-flops are left to the
# scan swap, and latches have no place in this design. The fractional and
# tiny drives are the ones that the kit's platform bars from layout, and the
# layout bars the clock gates of the DC kind too.
set_dont_use {
  DFFHQx4_ASAP7_75t_*
  DFFLQ*_ASAP7_75t_*
  SDF*_ASAP7_75t_*
  DHL*_ASAP7_75t_*
  DLL*_ASAP7_75t_*
  ICGx*DC*_ASAP7_75t_*
  *x1p*_ASAP7_75t_*
  *xp*_ASAP7_75t_*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Every register of the RTL stays under its name and polarity, so that the
# sign-off comparison with the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[llength $resets]} {
  set_reset_inputs $resets
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set read_options [list -top $top -ignore_assertions]
foreach module $boxes {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

file delete -force $out_dir/synth_stages
synthesize -effort high -stages $out_dir/synth_stages
write_netlist $out_dir/synth.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results                  > $out_dir/synth_results.txt
report_cell_usage               > $out_dir/synth_cells.txt
report_estimate -path_count 4   > $out_dir/synth_estimate.txt
report_checks -path_count 20    > $out_dir/synth_paths.txt

# Paths from macro to macro, the walk loop in the walker
set macros [get_cells -quiet -filter "ref_name =~ fakeram*" *]
if {[llength $macros]} {
  report_checks -from $macros -to $macros -path_count 8 > $out_dir/synth_macro_paths.txt
}
report_checks -format end -path_count 200 > $out_dir/synth_ends.txt

# Cell counts by kind
set counts [dict create logic 0 buffers 0 flops 0 gates 0 ties 0 slvt 0 macros 0 blocks 0]
set cell_area  0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master in $boxes} {
    dict incr counts blocks
    continue
  }
  set area [get_property $cell area]
  if {$area eq ""} {
    set area 0.0
  }
  if {[string match fakeram* $master]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^ICG} $master]} {
    dict incr counts gates
  } elseif {[regexp {^(DFF|SDF)} $master]} {
    dict incr counts flops
  } elseif {[regexp {^TIE} $master]} {
    dict incr counts ties
  } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    dict incr counts buffers
  } else {
    dict incr counts logic
  }
  if {[string match *_SL $master]} {
    dict incr counts slvt
  }
}
set standard 0
foreach kind {logic buffers flops gates ties} {
  incr standard [dict get $counts $kind]
}
set share    [expr {$standard ? 100.0 * [dict get $counts slvt] / $standard : 0.0}]
set summary  [open $out_dir/synth_counts.txt w]
puts $summary [format "%-20s %s"   level          $top]
puts $summary [format "%-20s %d"   cells          $standard]
puts $summary [format "%-20s %d"   logic_cells    [dict get $counts logic]]
puts $summary [format "%-20s %d"   buffers        [dict get $counts buffers]]
puts $summary [format "%-20s %d"   flip_flops     [dict get $counts flops]]
puts $summary [format "%-20s %d"   clock_gates    [dict get $counts gates]]
puts $summary [format "%-20s %d"   ties           [dict get $counts ties]]
puts $summary [format "%-20s %d"   slvt_cells     [dict get $counts slvt]]
puts $summary [format "%-20s %.1f" slvt_share_pct $share]
puts $summary [format "%-20s %.2f" cell_area_um2  $cell_area]
puts $summary [format "%-20s %d"   macros         [dict get $counts macros]]
puts $summary [format "%-20s %.2f" macro_area_um2 $macro_area]
puts $summary [format "%-20s %d"   blocks         [dict get $counts blocks]]
puts $summary [format "%-20s %.1f" worst_slack_ps [worst_slack -max]]
puts $summary [format "%-20s %.1f" tns_ps         [total_negative_slack -max]]
close $summary
