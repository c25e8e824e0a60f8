# ============================================================================
# func.sdc : functional mode constraints
# ============================================================================

set constraints_dir [file dirname [info script]]

# Clocks
set core_clk_period 680
set cfg_clk_period  1360
source [file join $constraints_dir clocks.sdc]

# Mode
# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
source [file join $constraints_dir ports_load.sdc]

# Interfaces
source /opt/signoff/sdc.tcl
source [file join $constraints_dir ports_stream.sdc]
source [file join $constraints_dir ports_control.sdc]
source [file join $constraints_dir ports_reset.sdc]

# Scan ports
# The chains are stitched after synthesis. Until then the scan ports reach
# nothing, and bounds on them would match no path.
set scan_loads [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]
if {[llength $scan_loads]} {
    set scan_in_pins  [get_ports scan_in*]
    set scan_out_pins [get_ports scan_out*]
    # With scan_en at 0 the chains carry no data, so their inputs are
    # bounded like the resets rather than timed to a clock.
    set_max_delay 680 -ignore_clock_latency -from $scan_in_pins
    # Chain outputs are read only in shift, so they are bounded the same way.
    set_max_delay 680 -ignore_clock_latency -to $scan_out_pins
    # No hold check on chain inputs outside shift.
    set_false_path -hold -from $scan_in_pins
    # No hold check on chain outputs outside shift.
    set_false_path -hold -to $scan_out_pins
}
