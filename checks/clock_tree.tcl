# ============================================================================
# clock_tree.tcl : utilization, clock skew and insertion delay at a corner
# ============================================================================

# Inputs come from the environment: CLOCK_CORNER and its CLOCK_LIBS,
# CLOCK_LEFS, CLOCK_DEF, CLOCK_SDC, optional CLOCK_SPEF or else CLOCK_RC
# for wires estimated from placement, and CLOCK_FREE_PORTS, the patterns of
# ports whose timing is not counted from the mean arrival. One session
# times one corner.

set skew_most        60.0
set insertion_most   380.0
set port_offset_most 30.0

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {text} {
    puts "error: $text"
    puts "CLOCKS FAIL"
    exit 1
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lef [setting CLOCK_LEFS] {
    read_lef $lef
}
set corner [setting CLOCK_CORNER typical]
set libs [setting CLOCK_LIBS]
if {![llength $libs]} {
    fail "no libraries for the $corner corner"
}
set kit_corners {}
set single_view 0
foreach lib $libs {
    read_liberty $lib
    if {[regexp {_(SS|TT|FF)_} [file tail $lib] -> kit_corner]} {
        dict incr kit_corners $kit_corner
    } else {
        incr single_view
    }
}
read_def [setting CLOCK_DEF]

set ::clock_tree_built 1
read_sdc [setting CLOCK_SDC]
set_propagated_clock [all_clocks]

# The tree's own skew is measured without the on-chip variation derates,
# which the timing sign-off applies on top.
unset_timing_derate

set block [ord::get_db_block]
set spef [setting CLOCK_SPEF]
set unannotated {}
if {$spef ne ""} {
    read_spef $spef
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]} {
        fail "no parasitic annotation report"
    }
    foreach line [split $annotation "\n"] {
        if {[regexp {^\s+(\S+/\S+)\s*$} $line -> pin]} {
            dict set unannotated [string map {\\ {}} $pin] 1
        }
    }
    if {[dict size $unannotated] != $unannotated_count} {
        fail "read [dict size $unannotated] of $unannotated_count drivers without parasitics"
    }
    set nets [llength [$block getNets]]
    set parasitics "extracted, $spef, [expr {$nets - $unannotated_count}] of $nets nets annotated"
} else {
    source [setting CLOCK_RC]
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
        continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
puts "libraries     $corner: [join [lmap {name count} $kit_corners {list $count at $name}] {, }], $single_view with one view only (macros)"
puts [format "utilization   %.1f%% (cells, taps and macros over the core)" [expr {100.0 * $used / $core_area}]]
puts "parasitics    $parasitics"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Buffers and inverters between a clock port and the registers, and the
# output pins that drive the tree's nets
proc tree_buffers {block port} {
    set count 0
    set nets [list [[$block findBTerm $port] getNet]]
    set drivers {}
    set seen {}
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set cell [[$inst getMaster] getName]
                if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV|CKINV|ICG)} $cell]} {
                    continue
                }
                if {[dict exists $seen [$inst getName]]} {
                    continue
                }
                dict set seen [$inst getName] 1
                if {![string match ICG* $cell]} {
                    incr count
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                        lappend drivers "[$inst getName]/[[$out getMTerm] getName]"
                    }
                }
            }
        }
        set nets $next
    }
    return [list $count $drivers]
}

set treeless {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [tree_buffers $block [get_full_name [get_property $clock sources]]] buffers drivers
    set bare {}
    foreach pin $drivers {
        if {[dict exists $unannotated $pin]} {
            lappend bare $pin
        }
    }
    puts "tree          $name: $buffers buffers and inverters"
    if {$buffers == 0} {
        lappend treeless $name
    }
    if {[llength $bare]} {
        fail "$name: [llength $bare] tree nets without parasitics, such as [lindex $bare 0]"
    }
}
if {[llength $treeless]} {
    puts "no clock tree on [join $treeless {, }]: arrivals are ideal, so skew and insertion can't be measured"
    puts "CLOCKS FAIL"
    exit 1
}

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------

# Registers reached from a port through logic alone, forward from an input
# and backward from an output. Clock gates end a path without counting.
proc port_registers {block port registers} {
    set bterm [$block findBTerm $port]
    set nets [list [$bterm getNet]]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set found {}
    set seen {}
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[dict exists $registers [$inst getName]]} {
                    dict set found [$inst getName] 1
                    continue
                }
                if {[string match ICG* [[$inst getMaster] getName]]} {
                    continue
                }
                foreach other [$inst getITerms] {
                    if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return [dict keys $found]
}

set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set budget_ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $name in $clock_ports} {
        continue
    }
    set free 0
    foreach pattern [setting CLOCK_FREE_PORTS] {
        if {[string match $pattern $name]} {
            set free 1
        }
    }
    if {!$free} {
        lappend budget_ports $name
    }
}

# ----------------------------------------------------------------------------
# Arrivals at register clock pins
# ----------------------------------------------------------------------------

# Early and late arrivals differ by the slews that min and max analysis
# carry down the tree, so each register is taken midway between them.
set arrivals {}
set macros {}
foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set name [$inst getName]
        dict set arrivals [get_name $clock] $name \
            [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
        if {[[$inst getMaster] isBlock]} {
            dict set macros $name 1
        }
    }
}
set registers {}
dict for {clock times} $arrivals {
    set registers [dict merge $registers $times]
}
set on_ports {}
foreach port $budget_ports {
    foreach name [port_registers $block $port $registers] {
        dict set on_ports $name 1
    }
}

puts ""
puts "bounds        skew $skew_most ps and insertion $insertion_most ps, over every sink with the macros"
puts "bounds        registers on port paths within $port_offset_most ps of the mean, which is over the flops alone"
puts "ports         [llength $budget_ports] counted from the mean arrival, [llength [setting CLOCK_FREE_PORTS]] patterns left out ([setting CLOCK_FREE_PORTS])"
puts [format "%-10s %-8s %6s %8s %8s %8s %8s %9s %6s %9s  %s" \
          clock corner sinks "min ps" "max ps" "mean ps" "skew ps" "insert ps" "ports" "offset ps" result]
set failed 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $arrivals $name]} {
        fail "$name reaches no register"
    }
    set times [dict get $arrivals $name]
    set all [dict values $times]
    set flops {}
    dict for {register time} $times {
        if {![dict exists $macros $register]} {
            lappend flops $time
        }
    }
    if {![llength $flops]} {
        fail "$name reaches no flop"
    }
    set low  [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    set skew [expr {$high - $low}]

    set ports 0
    set offset 0.0
    dict for {register time} $times {
        if {[dict exists $on_ports $register]} {
            incr ports
            if {abs($time - $mean) > abs($offset)} {
                set offset [expr {$time - $mean}]
            }
        }
    }
    set good [expr {$skew <= $skew_most && $high <= $insertion_most && abs($offset) <= $port_offset_most}]
    if {!$good} {
        set failed 1
    }
    puts [format "%-10s %-8s %6d %8.1f %8.1f %8.1f %8.1f %9.1f %6d %9.1f  %s" \
              $name $corner [llength $all] $low $high $mean $skew $high $ports $offset \
              [expr {$good ? "pass" : "FAIL"}]]
}

if {[llength $budget_ports] && ![dict size $on_ports]} {
    fail "no register on the paths of [llength $budget_ports] ports"
}

puts ""
if {$failed} {
    puts "CLOCKS FAIL"
    exit 1
}
puts "CLOCKS PASS"
