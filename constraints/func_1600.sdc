# ============================================================================
# func_1600.sdc : functional mode at 1.6 GHz
# ============================================================================

set constraints_dir [file dirname [info script]]

# Grade
set core_clk_period 625
set cfg_clk_period  1250
set stream_budget   248
set update_budget   313
set control_budget  690
set bound_period    625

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
