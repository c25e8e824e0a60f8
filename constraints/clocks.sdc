# ============================================================================
# clocks.sdc : clocks, margins and derates shared by both modes
# ============================================================================

# Clocks
# cfg_clk is divided from the core source outside the block, so the two
# clocks have aligned rising edges and are timed against each other.
create_clock -name core_clk -period $core_clk_period \
    -waveform [list 0 [expr {$core_clk_period / 2.0}]] [get_ports core_clk]
create_clock -name cfg_clk  -period $cfg_clk_period \
    -waveform [list 0 [expr {$cfg_clk_period / 2.0}]] [get_ports cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]
