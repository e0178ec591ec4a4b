# ============================================================================
# stopped_clock.sdc
# Top clocks with the core clock held low
# ============================================================================

create_clock -name clk      -period 1176  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Bad input of the clock skew check: a constant on the clock port stops the
# clock, so no register of clk gets an arrival.
set_case_analysis 0 [get_ports clk]
