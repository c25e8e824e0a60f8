# ============================================================================
# clock_tree.tcl : utilization, clock skew and insertion delay at a corner
# ============================================================================

# Inputs come from the environment: CLOCK_CORNER and its CLOCK_LIBS,
# CLOCK_LEFS, CLOCK_DEF, CLOCK_SDC, and optional CLOCK_SPEF or else CLOCK_RC
# for wires estimated from placement. One session times one corner.

set skew_most      60.0
set insertion_most 380.0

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
foreach lib $libs {
    read_liberty $lib
}
read_def [setting CLOCK_DEF]

set ::clock_tree_built 1
read_sdc [setting CLOCK_SDC]
set_propagated_clock [all_clocks]

# The tree's own skew is measured without the on-chip variation derates,
# which the timing sign-off applies on top.
unset_timing_derate

set spef [setting CLOCK_SPEF]
if {$spef ne ""} {
    read_spef $spef
    set parasitics extracted
} else {
    source [setting CLOCK_RC]
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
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
puts [format "utilization   %.1f%% (cells, taps and macros over the core)" [expr {100.0 * $used / $core_area}]]
puts "parasitics    $parasitics"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Buffers and inverters between a clock port and the registers
proc tree_buffers {block port} {
    set count 0
    set nets [list [[$block findBTerm $port] getNet]]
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
                    }
                }
            }
        }
        set nets $next
    }
    return $count
}

set failed 0
set treeless {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set buffers [tree_buffers $block [get_full_name [get_property $clock sources]]]
    puts "tree          $name: $buffers buffers and inverters"
    if {$buffers == 0} {
        lappend treeless $name
    }
}
if {[llength $treeless]} {
    puts "no clock tree on [join $treeless {, }]: arrivals are ideal, so skew and insertion can't be measured"
    puts "CLOCKS FAIL"
    exit 1
}

# ----------------------------------------------------------------------------
# Arrivals at register clock pins
# ----------------------------------------------------------------------------

puts ""
puts [format "%-10s %-8s %6s %8s %8s %8s %8s %6s %9s %6s  %s" \
          clock corner sinks "min ps" "max ps" "mean ps" "skew ps" bound "insert ps" bound result]
foreach clock [all_clocks] {
    set pins [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]
    if {![llength $pins]} {
        fail "[get_name $clock] reaches no register"
    }
    # Early and late arrivals differ by the slews that min and max analysis
    # carry down the tree, so each register is taken midway between them.
    set arrivals [lmap pin $pins {
        expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
    }]
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set skew [expr {$high - $low}]
    set good [expr {$skew <= $skew_most && $high <= $insertion_most}]
    if {!$good} {
        set failed 1
    }
    puts [format "%-10s %-8s %6d %8.1f %8.1f %8.1f %8.1f %6.0f %9.1f %6.0f  %s" \
              [get_name $clock] $corner [llength $pins] $low $high $mean $skew $skew_most \
              $high $insertion_most [expr {$good ? "pass" : "FAIL"}]]
}

puts ""
if {$failed} {
    puts "CLOCKS FAIL"
    exit 1
}
puts "CLOCKS PASS"
