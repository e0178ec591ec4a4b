# ============================================================================
# settings.tcl
# Floorplan, pin and scan settings of repl_walker
# ============================================================================

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macro_master     fakeram_256x64
set macro_count      8
set loop_macros      1
set macro_orient     {MY R0 MY R0 MY R0 MY R0}
set pin_channel      12.0
set edge_margin      10.8

# Outline frozen at RTL freeze: the routed standard-cell area of the level
# at commit d86ca44 (926.47 um2 of cells and 65.14 um2 of taps), which the
# floorplan sizes for the 56% utilization (doc/plan.rst section 10.1.1).
set frozen_cell_area 991.61

# ----------------------------------------------------------------------------
# Pins by side
# ----------------------------------------------------------------------------

set pins_south       {tree_valid tree_credit tree_data* clk rst_n}
set pins_north       {copy_valid copy_credit copy_desc*}
set pins_east        {fail_map*}
set pins_west        {cfg_* err_event scan_en test_mode scan_in* scan_out*}
set ordered_buses    {tree_data copy_desc fail_map cfg_req_addr cfg_req_data cfg_rsp_data}

# Pins on the partition edges stand on M3 and M4, which carry no supply
# straps, and four tracks apart, so that the top's wires can reach every one.
set pin_layer_v      M3
set pin_spacing      4

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set signal_layers    {M2 M6}
set supply_layers    {M1 M6}
set supply_pin_layer M6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains      {{clk 4 0}}
