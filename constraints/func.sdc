# ============================================================================
# func.sdc : functional mode at 1.47 GHz
# ============================================================================

set constraints_dir [file dirname [info script]]

# Grade
set core_clk_period 680
set cfg_clk_period  1360
set stream_budget   270
set update_budget   340
set control_budget  750
set bound_period    680

# Clocks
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
source [file join $constraints_dir ports_scan.sdc]
