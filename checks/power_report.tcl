# ============================================================================
# power_report.tcl : standard-cell power of one activity file
# ============================================================================

# Inputs come from the environment: POWER_LIBS, POWER_LEFS, POWER_NETLIST
# or POWER_DEF, optional POWER_SPEF and POWER_RC, POWER_SDC, POWER_SAIF and
# POWER_SCOPE.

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
} else {
    read_verilog [setting POWER_NETLIST]
    link_design imb
}
read_sdc [setting POWER_SDC]

# Parasitics
# Extracted parasitics win; a placed design without them gets estimated
# wires, and a plain netlist is left with pin loads alone.
set spef [setting POWER_SPEF]
if {$spef ne ""} {
    read_spef $spef
    puts "parasitics extracted"
} elseif {$def ne ""} {
    source [setting POWER_RC]
    estimate_parasitics -placement
    puts "parasitics estimated from placement"
} else {
    puts "parasitics none"
}

# Activity
read_saif -scope [setting POWER_SCOPE] [setting POWER_SAIF]
report_activity_annotation
report_power -digits 5
