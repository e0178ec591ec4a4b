# ============================================================================
# settings.tcl
# Floorplan, pin and scan settings of lsp_slice
# ============================================================================

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macro_master     fakeram_256x128
set macro_count      4
set loop_macros      0
set macro_orient     {MY MY R0 R0}
set south_band       10.8
set stack_gap        2.16
set macro_flush      {north west east}

# Outline frozen at RTL freeze: the routed standard-cell area of the level
# at commit d86ca44 (1,413.56 um2 of cells and 48.87 um2 of taps), which the
# floorplan sizes for the 56% utilization (doc/plan.rst section 10.1.1).
set frozen_cell_area 1462.43

# ----------------------------------------------------------------------------
# Pins by side
# ----------------------------------------------------------------------------

set pins_south       {in_valid in_ready in_desc*}
set pins_north       {res_valid res_credit res_data* cfg_* err_event clk rst_n scan_en test_mode scan_in* scan_out*}
set pins_east        {}
set pins_west        {}
set ordered_buses    {in_desc res_data cfg_req_addr cfg_req_data cfg_rsp_data}

# Pins on the partition edges stand on M3 and M4, which carry no supply
# straps, and four tracks apart, so that the top's wires can reach every one.
set pin_layer_v      M3
set pin_spacing      4

# A pin right beside an SRAM corner on the north edge left a spacing fault
# to the macro, so pins keep 1 um from the macros there.
set pin_macro_margin 1.0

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
