# ============================================================================
# flow.sdc : functional constraints as the layout flow reads them
# ============================================================================

# The flow reads a copy of its SDC from the results folder, from where the
# constraints' own relative sources are not found, so it reads them by path.
set constraints_dir [file dirname $::env(IMB_SDC_FILE)]

# Grade
# The layout is built for the 1.6 GHz grade, which also meets 1.47 GHz.
set core_clk_period 625
set cfg_clk_period  1250
set stream_budget   248
set update_budget   313
set control_budget  690
set bound_period    625

# Clocks
source [file join $constraints_dir clocks.sdc]

# Drivers and loads
source [file join $constraints_dir ports_load.sdc]

# Interfaces
source /opt/signoff/sdc.tcl
source [file join $constraints_dir ports_stream.sdc]
source [file join $constraints_dir ports_control.sdc]
source [file join $constraints_dir ports_reset.sdc]

# Scan ports
# The functional constraints hold scan_en at 0, which leaves the shift paths
# untimed. Here scan_en stays free, so that the shift paths get hold repair
# at the functional clocks, and the chain ends get the shift mode's hold
# budget (0 from the mean arrival) with the functional bound on setup. The
# sign-off modes hold scan_en by case analysis.
set outside [at_mean_arrival core_clk]
set scan_in_pins  [get_ports scan_in*]
set scan_out_pins [get_ports scan_out*]
set_input_delay  {*}$outside -min 0 $scan_in_pins
set_output_delay {*}$outside -min 0 $scan_out_pins
# Chain inputs carry data only in shift, so setup is bounded like the resets.
set_max_delay $bound_period -ignore_clock_latency -from $scan_in_pins
# Chain outputs are read only in shift, so they are bounded the same way.
set_max_delay $bound_period -ignore_clock_latency -to $scan_out_pins
