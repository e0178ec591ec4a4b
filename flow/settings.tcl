# ============================================================================
# settings.tcl
# Platform files and layout settings shared by all levels
# ============================================================================

set level        $::env(LEVEL)
set build_root   [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set build_dir    $build_root/$level
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Threads
# ----------------------------------------------------------------------------

set thread_count 8

# ----------------------------------------------------------------------------
# Technology, cells and macros
# ----------------------------------------------------------------------------

set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs    [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs   [list \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeram_256x64.lef]

set lib_dir      $platform_dir/lib/NLDM
set corner       [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set corner_tag   [dict get {ss SS tt TT ff FF} $corner]

# Cell libraries by file name, VT and corner filled in
set cell_lib_files {
  asap7sc7p5t_SEQ_%1$s_%2$s_nldm_220123.lib
  asap7sc7p5t_AO_%1$s_%2$s_nldm_211120.lib.gz
  asap7sc7p5t_INVBUF_%1$s_%2$s_nldm_220122.lib.gz
  asap7sc7p5t_OA_%1$s_%2$s_nldm_211120.lib.gz
  asap7sc7p5t_SIMPLE_%1$s_%2$s_nldm_211120.lib.gz
}
set cell_vts     {LVT SLVT}
set cell_libs    {}
foreach vt $cell_vts {
  foreach name $cell_lib_files {
    lappend cell_libs $lib_dir/[format $name $vt $corner_tag]
  }
}
set macro_libs   [list \
  $lib_dir/fakeram_256x128.lib \
  $lib_dir/fakeram_256x64.lib]
set block_lefs   {}
set block_libs   {}
set block_gds    {}

# The SRAMs have no drawn layout and stay black boxes in the GDS.
set empty_masters {fakeram_*}

set rc_script    $platform_dir/setRC.tcl
set rc_rules     $platform_dir/rcx_patterns.rules
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set layer_map    $platform_dir/KLayout/asap7.lyt
set cell_gds     [list \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]

# ----------------------------------------------------------------------------
# Rows, taps and pins
# ----------------------------------------------------------------------------

set site             asap7sc7p5t
set site_width       0.054
set row_height       0.270
set tap_cell         TAPCELL_ASAP7_75t_L
set tap_distance     25
set row_halo         2.0
set pin_layer_h      M4
set pin_layer_v      M5
set pin_spacing      2
set pin_macro_margin 0.0

# Macro origins on a 2.16 um grid keep the M4 pins on track (0.048) and the
# macro edges on row boundaries (0.27).
set macro_grid   2.16

# ----------------------------------------------------------------------------
# Floorplan and placement targets
# ----------------------------------------------------------------------------

set utilization           0.56
set utilization_tolerance 0.02
set repair_allowance      0.20
set max_slvt_share        0.32
set max_tap_reach         30.0
set max_channel           10.0
set place_density         0.62

# ----------------------------------------------------------------------------
# Cells the flow may not add
# ----------------------------------------------------------------------------

# Flops and clock cells stay LVT.
set dont_use     {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* ICGx*DC* *DFF*_SL SDFH*_SL ICG*_SL}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Synchronizer flops are found by the wrapper's stage names under an
# instance whose name ends in sync (u_req_sync.stage1), or by module.
set sync_modules  {sync_2ff reset_sync}
set sync_pattern  {(^|\.)[^.]*sync\.stage[12]}
set sync_expected 0

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set func_sdc  [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/$level.func.sdc"}]
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/$level.shift.sdc"}]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_buffers  {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buf BUFx12f_ASAP7_75t_L
set clock_layer    M5
set clock_max_skew 25

# ----------------------------------------------------------------------------
# Repair and routing
# ----------------------------------------------------------------------------

set repair_corners  {ss ff}
set hold_margin     10
set layer_adjust    0.25
set filler_cells    {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

set picture_file  [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "doc/images/${level}_placed.png"}]
set picture_def   [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$build_dir/placed.def"}]
set picture_scale 0.2
