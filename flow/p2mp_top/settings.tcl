# ============================================================================
# settings.tcl
# Floorplan, pin and scan settings of p2mp_top
# ============================================================================

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

set partitions       {lsp_slice repl_walker}
set block_lefs       [list $build_root/lsp_slice/lsp_slice.lef $build_root/repl_walker/repl_walker.lef]
set block_libs       [list $build_root/lsp_slice/lsp_slice_$corner.lib $build_root/repl_walker/repl_walker_$corner.lib]
set block_gds        [list $build_root/lsp_slice/6_final.gds $build_root/repl_walker/6_final.gds]
set macro_master     lsp_slice
set macro_count      4
set macro_orient     {R0 R0 R0 R0}
set loop_macros      0

set port_strip       5.0
set slice_gap        5.0
set walker_gap       10.0
set egress_strip     8.0
set side_strip       5.0

# ----------------------------------------------------------------------------
# Pins by side
# ----------------------------------------------------------------------------

set pins_south       {ing*}
set pins_north       {egr_*}
set pins_east        {fail_map*}
set pins_west        {ring_* clk rst_n scan_en test_mode scan_in* scan_out*}
set ordered_buses    {ing0_desc ing1_desc ing2_desc ing3_desc egr_desc fail_map ring_in_data ring_out_data}
set ingress_order    {ing0_* ing1_* ing2_* ing3_*}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set signal_layers    {M2 M7}
set supply_layers    {M1 M9}
set supply_pin_layer M9

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains 0 to 19 run inside the partitions; the top stitches its own.
set scan_chains      {{clk 3 20} {ring_clk 1 23}}
set sync_expected    1

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The channel between slices and walker runs east-west, so M2, M4 and M6
# carry it while M3, M5 and M7 stay nearly empty. M2 keeps half its tracks
# for pin access and the rails' vias.
set layer_adjustments {
  M2 0.50
  M3 0.25
  M4 0.25
  M5 0.25
  M6 0.15
  M7 0.25
}

# ----------------------------------------------------------------------------
# Routed ECO
# ----------------------------------------------------------------------------

# Hold between the merge buffers' scan flops lost 7.4 ps from global to
# detailed route, and sign-off read it 5.1 ps below the router's extraction
# (-2.5 ps at FF). A margin of 25 ps at global route took 2,362 buffers and
# still missed, so the last hold is mended on the extracted route instead.
set eco_hold_margin  8
