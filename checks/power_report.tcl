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
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_drivers]} {
        puts "Error: no parasitic annotation report"
        exit 1
    }
    puts "parasitics extracted, $spef"

    # The spare cells' outputs are left open, so they drive no net and count
    # among the unannotated drivers.
    set spare_outputs [llength [regexp -all -inline -line {^ +spare_\S+$} $annotation]]
    puts "nets [llength [get_nets *]] unannotated_drivers $unannotated_drivers spare_outputs $spare_outputs"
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

# Nets by the origin of their driver's activity
# Input ports are looked up by the net's name, because get_ports
# -of_objects returns NULL for some nets of a design read from DEF.
set origins [dict create saif 0 clock 0 unknown 0 undriven 0]
set undriven {}
foreach net [get_nets *] {
    set origin undriven
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            set origin [lindex [get_property $pin activity] 2]
        }
    }
    if {$origin eq "undriven"} {
        set port [get_ports -quiet [get_full_name $net]]
        if {$port ne "" && [get_property $port direction] eq "input"} {
            set origin [lindex [get_property $port activity] 2]
        }
    }
    dict incr origins $origin
    if {$origin eq "undriven" && [llength $undriven] < 10} {
        lappend undriven [get_full_name $net]
    }
}
dict for {origin count} $origins {
    puts "net_activity $origin $count"
}
puts "net_undriven [join $undriven]"

report_power -digits 5

# Power of every instance, for the split by unit
set instances [setting POWER_INSTANCES]
if {$instances ne ""} {
    set scene [sta::cmd_scene]
    set stream [open $instances w]
    foreach inst [get_cells *] {
        set power [sta::instance_power $inst $scene]
        if {[llength $power] < 3} {
            puts "Error: no power of instance [get_full_name $inst]"
            exit 1
        }
        lassign $power internal switching leakage
        puts $stream [join [list [get_full_name $inst] [get_property $inst ref_name] $internal $switching $leakage] "\t"]
    }
    close $stream
    puts "instances [llength [get_cells *]] written to $instances"
}
