# ============================================================================
# slack_classes.tcl : every failing setup endpoint of a routed netlist
# ============================================================================

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "error: $name is not set"
        puts "CLASSES FAIL"
        exit 1
    }
    return $::env($name)
}

# Session
foreach lib [required CLASS_LIBS] {
    read_liberty $lib
}
foreach lef [required CLASS_LEFS] {
    read_lef $lef
}
read_verilog [required CLASS_NETLIST]
link_design imb
read_spef [required CLASS_SPEF]
set ::clock_tree_built 1
read_sdc [required CLASS_SDC]
set_propagated_clock [all_clocks]

# Endpoints below the bound (in the libraries' unit, ps), one path each.
# The worst slack is read first, since any later search frees the path ends.
set out [open [required CLASS_OUTPUT] w]
puts $out "worst\t[format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
set bound [expr {[info exists ::env(CLASS_BOUND)] ? $::env(CLASS_BOUND) : 0.0}]
set ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
              -slack_max $bound -sort_by_slack]
foreach end $ends {
    set points [get_property $end points]
    set cells 0
    foreach point [lrange $points 1 end] {
        set pin [$point pin]
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
            incr cells
        }
    }
    set start [[lindex $points 0] pin]
    set start_clock [get_property $end startpoint_clock]
    set end_clock [$end target_clk]
    puts $out [join [list end [format %.1f [expr {[$end slack] * 1e12}]] [get_full_name $start] \
        [get_full_name [$end pin]] $cells \
        [expr {$start_clock in {NULL {}} ? "-" : [get_name $start_clock]}] \
        [expr {$end_clock in {NULL {}} ? "-" : [get_name $end_clock]}] \
        [format %.1f [expr {[$end data_arrival_time] * 1e12}]]] \t]
}
close $out
puts "wrote [llength $ends] endpoints"
puts "CLASSES DONE"
