# ============================================================================
# repl_walker.func.sdc
# Replication walker constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set clk_period 1176

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The node banks have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds the scan enable and the test mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk]

# Tree requests from the merge
set tree_in  [get_ports {tree_valid tree_data[*]}]
set tree_out [get_ports tree_credit]
set_input_delay  {*}$outside -max 470 $tree_in
set_input_delay  {*}$outside -min 0   $tree_in
set_output_delay {*}$outside -max 706 $tree_out
set_output_delay {*}$outside -min 0   $tree_out

# Copy descriptors toward the egress stage
set copy_in  [get_ports copy_credit]
set copy_out [get_ports {copy_valid copy_desc[*]}]
set_input_delay  {*}$outside -max 470 $copy_in
set_input_delay  {*}$outside -min 0   $copy_in
set_output_delay {*}$outside -max 706 $copy_out
set_output_delay {*}$outside -min 0   $copy_out

# Failure map from the top's register
set failure_in [get_ports {fail_map[*]}]
set_input_delay  {*}$outside -max 470 $failure_in
set_input_delay  {*}$outside -min 0   $failure_in

# Configuration bus, error event and core reset
set config_in  [get_ports {cfg_req_* rst_n}]
set config_out [get_ports {cfg_rsp_* cfg_busy err_event}]
set_input_delay  {*}$outside -max 470 $config_in
set_input_delay  {*}$outside -min 0   $config_in
set_output_delay {*}$outside -max 706 $config_out
set_output_delay {*}$outside -min 0   $config_out

# Scan chain ends, as ordinary ports on the top's scan port budget
set scan_in_ports  [get_ports {scan_in[*]}]
set scan_out_ports [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max 540 $scan_in_ports
set_input_delay  {*}$outside -min 0   $scan_in_ports
set_output_delay {*}$outside -max 776 $scan_out_ports
set_output_delay {*}$outside -min 0   $scan_out_ports
