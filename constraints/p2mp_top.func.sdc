# ============================================================================
# p2mp_top.func.sdc
# Top-level constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set clk_period      1176
set ring_clk_period 10000

create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  10 [get_clocks {clk ring_clk}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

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
# Core ports
# ----------------------------------------------------------------------------

set core [at_mean_arrival clk]

# Ingress
set ingress_in  [get_ports {ing*_valid ing*_desc[*]}]
set ingress_out [get_ports ing*_ready]
set_input_delay  {*}$core -max 530 $ingress_in
set_input_delay  {*}$core -min 0   $ingress_in
set_output_delay {*}$core -max 530 $ingress_out
set_output_delay {*}$core -min 0   $ingress_out

# Egress
set egress_in  [get_ports egr_ready]
set egress_out [get_ports {egr_valid egr_desc[*]}]
set_input_delay  {*}$core -max 590 $egress_in
set_input_delay  {*}$core -min 0   $egress_in
set_output_delay {*}$core -max 590 $egress_out
set_output_delay {*}$core -min 0   $egress_out

# Failure map
set failure_in [get_ports {fail_map[*]}]
set_input_delay  {*}$core -max 470 $failure_in
set_input_delay  {*}$core -min 0   $failure_in

# Scan chain ends. Chain 23 holds the ring registers and is timed with the
# ring ports.
set scan_in_ports  [get_ports {scan_in[*]}]
set scan_out_ports [get_ports {scan_out[*]}]
set scan_in_ports  [delete_from_list $scan_in_ports  [get_ports {scan_in[23]}]]
set scan_out_ports [delete_from_list $scan_out_ports [get_ports {scan_out[23]}]]
set_input_delay  {*}$core -max 470 $scan_in_ports
set_input_delay  {*}$core -min 0   $scan_in_ports

# Scan outputs carry data only in shift mode, where they have 3 ns. Here they
# keep a bound of the period less 100 ps, because the chains of the east
# slices cross the die to the west test pins and no receiver samples them.
set_output_delay {*}$core -max 100 $scan_out_ports
set_output_delay {*}$core -min 0   $scan_out_ports

# ----------------------------------------------------------------------------
# Ring ports
# ----------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

set ring_in  [get_ports {ring_in_valid ring_in_data[*] scan_in[23]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*] scan_out[23]}]
set_input_delay  {*}$ring -max 4500 $ring_in
set_input_delay  {*}$ring -min 0    $ring_in
set_output_delay {*}$ring -max 4500 $ring_out
set_output_delay {*}$ring -min 0    $ring_out

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Both resets are asserted asynchronously and released through reset_sync,
# so their paths are bounded by one core period and have no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Crossings from ring_clk to clk
# ----------------------------------------------------------------------------

# The request and the event acknowledge are levels that only the first stage
# of their synchronizer samples, so they need one core period and no hold.
set core_sync [get_pins {u_ring.u_cross.u_req_sync.stage1*/D u_ring.u_cross.u_ev_ack_sync.stage1*/D}]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to $core_sync
set_false_path -hold -from [get_clocks ring_clk] -to $core_sync

# The ring side holds the request words while the request is high, and the
# core copies them only after its synchronizer has seen the request.
set core_command [get_pins {u_ring.u_cross.command_*/D}]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to $core_command
set_false_path -hold -from [get_clocks ring_clk] -to $core_command

# ----------------------------------------------------------------------------
# Crossings from clk to ring_clk
# ----------------------------------------------------------------------------

# Acknowledge, event request and core busy are levels that only the first
# stage of their synchronizer samples, bounded like the request.
set ring_sync [get_pins {u_ring.u_port.u_ack_sync.stage1*/D u_ring.u_port.u_ev_req_sync.stage1*/D u_ring.u_port.u_busy_sync.stage1*/D}]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $ring_sync
set_false_path -hold -from [get_clocks clk] -to $ring_sync

# The core holds the response and the event mask until the ring side has
# seen the acknowledge or event request, and only then are they copied.
set ring_response [get_pins {u_ring.u_port.response_status*/D u_ring.u_port.data_word*stored*/D u_ring.u_port.event_mask*/D}]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $ring_response
set_false_path -hold -from [get_clocks clk] -to $ring_response
