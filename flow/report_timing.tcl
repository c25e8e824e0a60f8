# ============================================================================
# report_timing.tcl : timing, clocks and congestion of a stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage [file rootname [file tail $::env(ODB_FILE)]]
load_design [file tail $::env(ODB_FILE)] $stage.sdc
set block [ord::get_db_block]

# Parasitics
# Routed stages are extracted, the others estimated; from the tree on,
# estimates follow the extraction rules, as the flow's own steps do.
set level [lindex [split $stage _] 0]
set routed [expr {$level >= 5 && $stage ne "5_1_grt"}]
if {$level >= 4} {
  set_wire_rc -clock -layer M5
  set_extraction_rules_file -flow $::env(RCX_RULES)
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  set parasitics "extracted"
} elseif {$stage eq "5_1_grt"} {
  source $::env(FLOW_DIR)/pre_grt.tcl
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
  set parasitics "estimated from global routes"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set tree [expr {$level >= 4}]
puts "\n== $stage, parasitics $parasitics"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

puts "\n== worst slack, total negative slack (setup, worst of both corners)"
report_worst_slack -max -digits 1
report_tns -max -digits 1

puts "\n== worst slack, total negative slack (hold, worst of both corners)"
report_worst_slack -min -digits 1
report_tns -min -digits 1

puts "\n== area"
report_design_area
set counts [dict create cells 0 fill 0 tap 0 hold 0 clock 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -glob [$master getType] {
    BLOCK continue
    CORE_SPACER { dict incr counts fill; continue }
    CORE_WELLTAP { dict incr counts tap; continue }
  }
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    dict incr counts fill
    continue
  }
  dict incr counts cells
  if {[string match hold* [$inst getName]]} { dict incr counts hold }
  if {[string match clkbuf* [$inst getName]] || [string match *_delay* [$inst getName]]
      || [string match sram_clock* [$inst getName]]} { dict incr counts clock }
}
dict for {kind count} $counts {
  puts [format "%-8s %7d" $kind $count]
}

puts "\n== 10 worst endpoints (slow, setup)"
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -format summary -digits 1

puts "\n== failing endpoints (slow, setup)"
report_checks -path_delay max -corner slow -slack_max 0 -group_path_count 20000 -endpoint_path_count 1 \
  -format summary -digits 1

puts "\n== 10 worst endpoints (fast, hold)"
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -format summary -digits 1

puts "\n== worst path in full (slow, setup)"
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1

puts "\n== worst paths per clock (slow, setup)"
foreach clock {core_clk cfg_clk} {
  report_checks -path_delay max -corner slow -to [get_clocks $clock] -format summary -digits 1
}

puts "\n== design rules"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The latest sink of each clock against the insertion limit. Every sink
# counts here: flip-flops, latches and macros by their timing checks, and the
# clock gates by their clock pins. Midway between early and late, the derates
# cancel. A clock without a sink stops the report.
if {$tree} {
  proc slow_arrival {clock pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    if {![regexp -line "^\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late \
           fall_early fall_late]} {
      return ""
    }
    set times {}
    foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
      if {[string is double -strict $early] && [string is double -strict $late]} {
        lappend times [expr {($early + $late) / 2.0}]
      }
    }
    if {![llength $times]} {
      return ""
    }
    return [tcl::mathfunc::max {*}$times]
  }

  puts "\n== latest clock sink against the insertion limit (slow, midway between early and late)"
  set insertion_limit 380.0
  set gate_pins [get_pins -of_objects [get_cells -hier -filter "ref_name =~ ICG*"] -filter "name == CLK"]
  set sinkless {}
  foreach clock {core_clk cfg_clk} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set time [slow_arrival $clock $pin]
      if {$time eq ""} {
        puts "error: no arrival of $clock at [get_full_name $pin]"
        lappend sinkless $clock
        continue
      }
      dict set arrivals [get_full_name $pin] $time
    }
    foreach pin $gate_pins {
      set time [slow_arrival $clock $pin]
      if {$time ne ""} {
        dict set arrivals [get_full_name $pin] $time
      }
    }
    if {![dict size $arrivals]} {
      puts "error: $clock reaches no sink"
      lappend sinkless $clock
      continue
    }
    lassign [lsort -real -decreasing -stride 2 -index 1 $arrivals] latest time
    set margin [expr {$insertion_limit - $time}]
    puts [format "latest sink %s %.1f ps %s  (bound %.0f ps, margin %.1f ps%s, %d sinks)" $clock $time $latest \
      $insertion_limit $margin [expr {$margin < 0 ? ", over the bound" : ""}] [dict size $arrivals]]
  }
  if {[llength $sinkless]} {
    exit 1
  }
}

# Latency at each register is taken midway between early and late, as the
# port budgets take it; clock gates and macros are no sinks of the tree.
if {$tree} {
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1

  set port_registers {}
  set functional_in [get_ports -filter "direction == input" {s_axis_* upd_* s_axil_*}]
  set functional_out [get_ports -filter "direction == output" {s_axis_* upd_* s_axil_*}]
  foreach pin [get_fanout -from $functional_in -endpoints_only] {
    lappend port_registers [get_full_name [get_cells -of_objects $pin]]
  }
  foreach pin [get_fanin -to $functional_out -startpoints_only] {
    lappend port_registers [get_full_name [get_cells -of_objects $pin]]
  }
  set port_registers [lsort -unique $port_registers]

  puts "\n== clock arrival at registers (midway between early and late)"
  puts [format "%-8s %-5s %6s %7s %7s %7s %6s %10s" clock corner sinks "min" "mean" "max" skew \
    "port worst"]
  foreach clock {core_clk cfg_clk} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      set pins [dict filter $pins script {pin time} {
        expr {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]}
      }]
      set times [dict values $pins]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set port_worst 0.0
      dict for {pin time} $pins {
        if {[get_full_name [get_cells -of_objects $pin]] in $port_registers} {
          set port_worst [expr {max($port_worst, abs($time - $mean))}]
        }
      }
      puts [format "%-8s %-5s %6d %7.1f %7.1f %7.1f %6.1f %10.1f" $clock $corner [llength $times] \
        $low $mean $high [expr {$high - $low}] $port_worst]
      set means($clock,$corner) $mean
    }
  }

  puts "\n== SRAM clock arrival against the register mean"
  puts [format "%-45s %8s %8s" macro slow fast]
  foreach pin [get_pins -of_objects [get_cells -hier *u_macro] -filter "name == clk"] {
    set offsets {}
    foreach corner {slow fast} {
      with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
      set head "(core_clk ^) r "
      set at [string first $head $text]
      scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late
      lappend offsets [expr {($early + $late) / 2 - $means(core_clk,$corner)}]
    }
    puts [format "%-45s %8.1f %8.1f" [get_full_name $pin] {*}$offsets]
  }

}

# ----------------------------------------------------------------------------
# Estimated congestion
# ----------------------------------------------------------------------------

if {$level < 5} {
  puts "\n== global route estimate"
  source $::env(FASTROUTE_TCL)
  if {$tree} {
    source $::env(FLOW_DIR)/pre_grt.tcl
  }
  global_route -allow_congestion -verbose
}
