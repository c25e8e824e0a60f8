# ============================================================================
# worst_paths.tcl : worst setup or hold paths at one corner
# ============================================================================

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {text} {
    puts "error: $text"
    puts "PATHS FAIL"
    exit 1
}

proc required {name} {
    set value [setting $name]
    if {$value eq ""} {
        fail "$name is not set"
    }
    return $value
}

proc ps {seconds} {
    format %.4f [expr {$seconds * 1e12}]
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

# One session times one mode at one corner: setup at the slow corner and
# hold at the fast one, unless WORST_CHECK says otherwise.
set mode    [required WORST_MODE]
set corner  [required WORST_CORNER]
if {$corner ni {slow fast}} {
    fail "WORST_CORNER is $corner, not slow or fast"
}
set check   [setting WORST_CHECK [dict get {slow setup fast hold} $corner]]
if {$check ni {setup hold}} {
    fail "WORST_CHECK is $check, not setup or hold"
}
set side    [dict get {setup max hold min} $check]
set count   [setting WORST_COUNT 20]
if {![string is integer -strict $count] || $count < 1} {
    fail "WORST_COUNT is $count"
}
set output  [required WORST_OUTPUT]
set work    [setting WORST_WORK [file rootname $output].liberty]
set top     [setting WORST_TOP imb]

foreach name {WORST_SDC WORST_NETLIST WORST_SPEF} {
    if {![file readable [required $name]]} {
        fail "$name: [setting $name] can't be read"
    }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set_thread_count [setting WORST_THREADS 1]

# OpenSTA passes no clock edge through a clock gate whose output arc keeps
# its when condition while ENA or SE is held at 1, so the registers behind
# it would go untimed (every gated register in shift mode). The libraries
# with clock gates are therefore read from a copy in which the arcs of an
# open gate (a condition with some input not inverted) have no condition.
proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    fconfigure $channel -translation auto
    set text [read $channel]
    close $channel
    return $text
}

proc without_gate_conditions {text} {
    set kept {}
    set groups {}
    set gate_pins {}
    set dropped 0
    foreach line [split $text "\n"] {
        set depth [llength $groups]
        if {[regexp {^\s*clock_gate_out_pin\s*:\s*true} $line]} {
            dict set gate_pins [expr {$depth - 1}] 1
        }
        if {[regexp {^\s*when\s*:\s*"([^"]*)"} $line -> condition] && [lindex $groups end] eq "timing"
                && [dict exists $gate_pins [expr {$depth - 2}]]
                && [regexp {(^|[^!\w])[A-Za-z_]\w*} $condition]} {
            incr dropped
            continue
        }
        lappend kept $line
        if {[regexp {^\s*(\w+)\s*\([^)]*\)\s*\{\s*$} $line -> group]} {
            lappend groups $group
        } elseif {[regexp {\{\s*$} $line]} {
            lappend groups other
        }
        foreach close [regexp -all -inline {\}} [regsub -all {\{[^{}]*\}} $line {}]] {
            set groups [lrange $groups 0 end-1]
            dict unset gate_pins [llength $groups]
        }
    }
    return [list [join $kept "\n"] $dropped]
}

set libs [required WORST_LIBS]
set kit_corners {}
set gate_copies 0
file mkdir $work
foreach lib $libs {
    if {![file readable $lib]} {
        fail "library $lib can't be read"
    }
    set text [read_text $lib]
    if {[string first clock_gate_out_pin $text] >= 0} {
        lassign [without_gate_conditions $text] text dropped
        if {!$dropped} {
            fail "$lib has clock gates but no conditional arc was found on their outputs"
        }
        set lib [file join $work [file rootname [file tail [regsub {\.gz$} $lib {}]]].lib]
        set channel [open $lib.[pid] w]
        puts -nonewline $channel $text
        close $channel
        file rename -force $lib.[pid] $lib
        incr gate_copies
    }
    read_liberty $lib
    if {[regexp {_(SS|TT|FF)_} [file tail $lib] -> kit_corner]} {
        dict incr kit_corners $kit_corner
    }
}
if {[dict size $kit_corners] != 1} {
    fail "the libraries mix the kit corners [dict keys $kit_corners]"
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

foreach lef [required WORST_LEFS] {
    read_lef $lef
}
read_verilog [setting WORST_NETLIST]
link_design $top

read_spef [setting WORST_SPEF]
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]} {
    fail "no parasitic annotation report"
}
set unannotated {}
foreach line [split $annotation "\n"] {
    if {[regexp {^\s+(\S+)\s*$} $line -> pin]} {
        dict set unannotated [string map {\\ {}} $pin] 1
    }
}
if {[dict size $unannotated] != $unannotated_count} {
    fail "read [dict size $unannotated] of $unannotated_count drivers without parasitics"
}

# Port budgets count from the mean clock arrival of the built tree, so the
# constraints are read after the parasitics.
set ::clock_tree_built 1
read_sdc [setting WORST_SDC]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Path records
# ----------------------------------------------------------------------------

set out [open $output w]

proc emit {args} {
    puts $::out [join $args \t]
}

# Latest (max) or earliest (min) arrival of a clock's rising edge at a
# register's clock pin
proc clock_arrival {pin clock side} {
    set vertex [lindex [$pin vertices] 0]
    set found ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock} [$path tag] -> name] && $name eq $clock} {
            set arrival [$path arrival]
            set found [expr {$found eq "" ? $arrival : [tcl::mathfunc::$side $found $arrival]}]
        }
    }
    $paths finish
    return $found
}

# The timing edge into a pin with the given role, and the library delay of
# its arc that ends in the given transition
proc arc_into {pin roles transition side} {
    set vertex [lindex [$pin vertices] 0]
    set edges [$vertex in_edge_iterator]
    set found {}
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni $roles} {
            continue
        }
        foreach arc [$edge timing_arcs] {
            if {[$arc to_edge_name] ne $transition} {
                continue
            }
            set delays [$edge arc_delays $arc]
            if {[llength $delays] != 2} {
                fail "[get_full_name $pin]: [llength $delays] arc delays where min and max were expected"
            }
            set found [list [$edge from_pin] [lindex $delays [expr {$side eq "min" ? 0 : 1}]]]
        }
    }
    $edges finish
    return $found
}

proc transition_name {mark} {
    dict get {^ rise v fall} $mark
}

proc on_macro {pin} {
    expr {![$pin is_top_level_port] && [get_property [$pin instance] is_memory]}
}

# Figures that the path end does not give: the external delays of a port
# path, the clock arrival at an input's reference pin, the uncertainty and
# the clock reconvergence credit. They are read from the full report of the
# same path, which must show the same arrival.
proc report_figures {start end arrival} {
    if {[string first / $start] < 0} {
        set from [get_ports $start]
    } else {
        set from [get_cells [string range $start 0 [expr {[string last / $start] - 1}]]]
    }
    set to [expr {[string first / $end] < 0 ? [get_ports $end] : [get_pins $end]}]
    with_output_to_variable text \
        [list report_checks -path_delay $::side -from $from -to $to -format full -digits 4]
    if {![regexp -line {^\s*(-?[\d.]+)\s+data arrival time} $text -> reported]
            || abs($reported - $arrival) > 0.01} {
        fail "$start to $end: the full report's arrival is not the path's"
    }
    set reference ""
    set input ""
    set output ""
    set uncertainty 0.0
    set credit 0.0
    regexp -line {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock network delay[^\n]*\n\s*(-?[\d.]+)\s+-?[\d.]+\s+(?:[v^]\s+)?input external delay} \
        $text -> reference input
    regexp -line {^\s*(-?[\d.]+)\s+-?[\d.]+\s+(?:[v^]\s+)?output external delay} $text -> output
    regexp -line {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock uncertainty} $text -> uncertainty
    regexp -line {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $text -> credit
    return [list $reference $input [expr {$output eq "" ? "" : abs($output)}] \
                [expr {abs($uncertainty)}] [expr {abs($credit)}]]
}

# One path as record lines. Every value is read before the next search or
# report, which frees the path ends of the one before.
proc path_lines {kind rank end} {
    global side
    set points [get_property $end points]
    set start [[lindex $points 0] pin]
    set start_clock [get_property $end startpoint_clock]
    set start_clock_name [expr {$start_clock in {NULL {}} ? "" : [get_name $start_clock]}]
    set end_clock [$end target_clk]
    set end_clock_name [expr {$end_clock in {NULL {}} ? "" : [get_name $end_clock]}]
    set start_mark [[lindex $points 0] edge]

    # Launch clock at the start register, or later at a port's reference pin
    set launch ""
    if {![$start is_top_level_port]} {
        set clock_arc [arc_into $start {{Reg Clk to Q} {Latch En to Q}} [transition_name $start_mark] $side]
        if {![llength $clock_arc]} {
            fail "[get_full_name $start]: no clock arc into the startpoint"
        }
        set launch [clock_arrival [lindex $clock_arc 0] $start_clock_name $side]
        if {$launch eq ""} {
            fail "[get_full_name $start]: no arrival of $start_clock_name at its clock pin"
        }
        set launch [ps $launch]
    }

    set lines {}
    lappend lines [list path $kind $rank [ps [$end slack]] [get_full_name $start] [get_full_name [$end pin]] \
        $start_clock_name $end_clock_name [$end check_role] [ps [$end margin]] \
        [ps [$end data_arrival_time]] [ps [$end data_required_time]] $launch \
        [ps [$end target_clk_delay]] [expr {[$end is_path_delay] ? "bound" : "clock"}]]

    foreach point $points {
        set pin [$point pin]
        set name [get_full_name $pin]
        if {[$pin is_top_level_port]} {
            set what port
            set cell ""
        } else {
            set cell [get_property [$pin instance] ref_name]
            set what [expr {[on_macro $pin] ? "macro" : "cell"}]
        }
        if {[dict exists $::unannotated $name]} {
            fail "$name drives a net without parasitics on a written path"
        }
        lappend lines [list point $name $what $cell [$point edge] [ps [$point arrival]] [get_property $pin direction]]
    }

    # The macro arcs of the path: the read at its start, the check at its end
    if {[on_macro $start]} {
        set read [arc_into $start {{Reg Clk to Q}} [transition_name $start_mark] $side]
        set path_delay [expr {[[lindex $points 0] arrival] - [clock_arrival [lindex $read 0] $start_clock_name $side]}]
        lappend lines [list arc read [get_full_name [lindex $read 0]] [get_full_name $start] \
            [ps [lindex $read 1]] [ps $path_delay]]
    }
    if {[on_macro [$end pin]]} {
        lappend lines [list arc $::check [get_full_name [$end pin]] "" [ps [$end margin]] [ps [$end margin]]]
    }
    return $lines
}

# A path line gets the figures of its full report before it is written.
proc write_lines {lines} {
    foreach line $lines {
        if {[lindex $line 0] eq "path"} {
            lassign $line - - - - start end - - - - arrival
            lassign [report_figures $start $end $arrival] reference input output uncertainty credit
            if {[lindex $line 12] eq ""} {
                lset line 12 $reference
            }
            lappend line $input $output $uncertainty $credit
        }
        emit {*}$line
    }
}

emit session $mode $corner $check $count [llength $libs] $gate_copies $unannotated_count
emit inputs [setting WORST_NETLIST] [setting WORST_SPEF] [setting WORST_SDC]
emit worst [ps [sta::worst_slack_cmd $side]]

# The worst paths, one for each endpoint
set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set lines {}
set rank 0
foreach end [lrange $ends 0 [expr {$count - 1}]] {
    lappend lines {*}[path_lines worst [incr rank] $end]
}
if {!$rank} {
    fail "no timed path for $check in mode $mode"
}
write_lines $lines

# The worst path from and to each macro, whether or not it is among them
set macros [lsort [lmap inst [get_cells -hierarchical *] { expr {[get_property $inst is_memory] ? [get_full_name $inst] : [continue]} }]]
foreach macro $macros {
    foreach {kind direction} {from_macro -from to_macro -to} {
        set found [find_timing_paths -path_delay $side $direction [get_cells $macro] -group_path_count 1 -sort_by_slack]
        if {[llength $found]} {
            write_lines [path_lines $kind $macro [lindex $found 0]]
        }
    }
}

emit done [llength $macros]
close $out
puts "wrote $rank $check paths and [llength $macros] macros of mode $mode at the $corner corner to $output"
puts "PATHS DONE"
