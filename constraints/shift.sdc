# ============================================================================
# shift.sdc : scan shift mode constraints
# ============================================================================

set constraints_dir [file dirname [info script]]

# Clocks
# The tester drives both clock pins in phase at 200 MHz during shift.
set core_clk_period 5000
set cfg_clk_period  5000
source [file join $constraints_dir clocks.sdc]

# Bounds on untimed ports
# One bound serves both grades, so it is the faster grade's core period.
set bound_period 625

# Mode
# Shift mode holds scan_en high throughout.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
source [file join $constraints_dir ports_load.sdc]

# Scan ports
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set scan_in_pins  [get_ports scan_in*]
set scan_out_pins [get_ports scan_out*]
set_input_delay  {*}$outside -max 2000 $scan_in_pins
set_input_delay  {*}$outside -min 0    $scan_in_pins
set_output_delay {*}$outside -max 2000 $scan_out_pins
set_output_delay {*}$outside -min 0    $scan_out_pins

# Resets
source [file join $constraints_dir ports_reset.sdc]

# Functional ports
set functional_in  [get_ports -filter "direction == input"  {s_axis_* upd_* s_axil_*}]
set functional_out [get_ports -filter "direction == output" {s_axis_* upd_* s_axil_*}]
# The stream and control ports carry no transfers while the chains shift,
# so they are bounded like the resets rather than timed to a clock.
set_max_delay $bound_period -ignore_clock_latency -from $functional_in
# Outputs of the same ports, for the same reason.
set_max_delay $bound_period -ignore_clock_latency -to $functional_out
# No hold check on functional inputs during shift.
set_false_path -hold -from $functional_in
# No hold check on functional outputs during shift.
set_false_path -hold -to $functional_out
