# ============================================================================
# power_report.tcl : standard-cell power of one activity file
# ============================================================================

# Inputs come from the environment: POWER_LIBS, POWER_LEFS, POWER_NETLIST
# or POWER_DEF, optional POWER_SPEF and POWER_RC, POWER_CLOCKS (ideal or
# propagated), POWER_SDC, POWER_SAIF and POWER_SCOPE.

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Libraries
foreach lib [setting POWER_LIBS] {
    read_liberty $lib
}

# Design
foreach lef [setting POWER_LEFS] {
    read_lef $lef
}
set def [setting POWER_DEF]
if {$def ne ""} {
    read_def $def
    puts "design layout $def"
} else {
    read_verilog [setting POWER_NETLIST]
    link_design imb
    puts "design netlist [setting POWER_NETLIST]"
}

# A built tree is timed as built, so that the register clock pins see the
# tree's own slews. Ideal clocks would give them a zero slew.
set clocks [setting POWER_CLOCKS ideal]
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc [setting POWER_SDC]
puts "clocks $clocks"

# Parasitics
# Extracted parasitics win; a placed design without them gets estimated
# wires, and a plain netlist is left with pin loads alone.
set spef [setting POWER_SPEF]
if {$spef ne ""} {
    read_spef $spef
    with_output_to_variable annotation { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_drivers]} {
        puts "Error: no parasitic annotation report"
        exit 1
    }
    puts "parasitics extracted, $spef"
    puts "nets [llength [get_nets *]] unannotated_drivers $unannotated_drivers"
} elseif {$def ne ""} {
    source [setting POWER_RC]
    estimate_parasitics -placement
    puts "parasitics estimated from placement"
} else {
    puts "parasitics none, pin loads only"
}

# Activity
read_saif -scope [setting POWER_SCOPE] [setting POWER_SAIF]
report_activity_annotation -report_unannotated
report_power -digits 5
