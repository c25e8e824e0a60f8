# ============================================================================
# clock_skewed_def.tcl : unplaced layout of the skewed tree test
# ============================================================================

foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
}
read_verilog $::env(SKEWED_NETLIST)
link_design clock_skewed
initialize_floorplan -die_area {0 0 20 20} -core_area {2 2 18 18} -site asap7sc7p5t
write_def $::env(SKEWED_DEF)
