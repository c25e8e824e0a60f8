# ============================================================================
# views_timer.tcl : netlist, constraints and timing model in the timer
# ============================================================================

# Lines that start with "views:" are read by views_check.py. Every message of
# the timer between a begin and an end line is held against that step.

# Corner libraries
foreach library $::env(VIEWS_LIBRARIES) {
    read_liberty $library
}

# Netlist
read_verilog $::env(VIEWS_NETLIST)
puts "views: link begin"
link_design imb
puts "views: link end"
puts "views: netlist ports [llength [get_ports *]]"

# Constraints
puts "views: sdc begin"
if {[catch {read_sdc $::env(VIEWS_SDC)} message]} {
    puts "views: sdc stopped: $message"
}
puts "views: sdc end"

# Timing model
puts "views: liberty begin"
if {[catch {read_liberty $::env(VIEWS_LIBERTY)} message]} {
    puts "views: liberty stopped: $message"
}
puts "views: liberty end"
set model_cells [get_lib_cells -quiet */imb]
puts "views: liberty cells [llength $model_cells]"
foreach cell $model_cells {
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_bus]} {
            set bits [$port member_iterator]
            while {[$bits has_next]} {
                set bit [$bits next]
                puts "views: liberty port [get_name $bit] [get_property $bit direction]"
            }
            $bits finish
        } else {
            puts "views: liberty port [get_name $port] [get_property $port direction]"
        }
    }
    $ports finish
}
puts "views: done"
