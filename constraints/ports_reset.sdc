# ============================================================================
# ports_reset.sdc : asynchronous reset inputs
# ============================================================================

set reset_pins [get_ports {core_rst_n cfg_rst_n}]

# Each reset pin is asynchronous and meets a two-flop synchronizer first, so
# it is bounded to one core period instead of being timed to a clock.
set_max_delay $bound_period -ignore_clock_latency -from $reset_pins
# No hold check on the asynchronous reset pins, for the same reason.
set_false_path -hold -from $reset_pins
