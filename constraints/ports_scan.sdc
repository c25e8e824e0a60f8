# ============================================================================
# ports_scan.sdc : scan ports in functional mode
# ============================================================================

# The chains are stitched after synthesis. Until then the scan ports reach
# nothing, and bounds on them would match no path.
set scan_loads [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]
if {[llength $scan_loads]} {
    set scan_in_pins  [get_ports scan_in*]
    set scan_out_pins [get_ports scan_out*]
    # With scan_en at 0 the chains carry no data, so their inputs are
    # bounded like the resets rather than timed to a clock.
    set_max_delay $bound_period -ignore_clock_latency -from $scan_in_pins
    # Chain outputs are read only in shift, so they are bounded the same way.
    set_max_delay $bound_period -ignore_clock_latency -to $scan_out_pins
    # No hold check on chain inputs outside shift.
    set_false_path -hold -from $scan_in_pins
    # No hold check on chain outputs outside shift.
    set_false_path -hold -to $scan_out_pins
}
