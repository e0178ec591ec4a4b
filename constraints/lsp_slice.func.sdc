# ============================================================================
# lsp_slice.func.sdc
# Label slice constraints, functional mode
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

# The context banks have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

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

# Ingress from the top ports, which have no register in front of the slice
set ingress_in  [get_ports {in_valid in_desc[*]}]
set ingress_out [get_ports in_ready]
set_input_delay  {*}$outside -max 600 $ingress_in
set_input_delay  {*}$outside -min 0   $ingress_in
set_output_delay {*}$outside -max 600 $ingress_out
set_output_delay {*}$outside -min 0   $ingress_out

# Result toward the merge
set result_in  [get_ports res_credit]
set result_out [get_ports {res_valid res_data[*]}]
set_input_delay  {*}$outside -max 470 $result_in
set_input_delay  {*}$outside -min 0   $result_in
set_output_delay {*}$outside -max 706 $result_out
set_output_delay {*}$outside -min 0   $result_out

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
