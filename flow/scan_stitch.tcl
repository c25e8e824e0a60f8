# ============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set stripe_height 10.0

# ----------------------------------------------------------------------------
# Scan flip-flops by clock domain
# ----------------------------------------------------------------------------

proc scan_flops_of {clock} {
  set found {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend found $inst }
  }
  return $found
}

# First synchronizer stages are the registers that the reset pins reach.
set first_stages {}
foreach pin [get_fanout -from [get_ports {core_rst_n cfg_rst_n}] -endpoints_only] {
  lappend first_stages [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}

# Serpentine through stripes of the core, west to east in even stripes and
# back in odd ones, so that neighbours in a chain are neighbours on the die.
proc serpentine {insts stripe_height} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set stripe [expr {int($y / ($stripe_height * $dbu))}]
    set along [expr {$stripe % 2 ? -$x : $x}]
    lappend keyed [list $stripe $along [$inst getName] $inst]
  }
  set keyed [lsort -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed { lindex $entry 3 }]
}

# cfg_clk flops first, then core_clk flops, so that at most one chain crosses
# between the domains.
set cfg_flops [serpentine [scan_flops_of cfg_clk] $stripe_height]
set cfg_names [dict create]
foreach inst $cfg_flops { dict set cfg_names [$inst getName] 1 }
set order [concat $cfg_flops [serpentine [scan_flops_of core_clk] $stripe_height]]
set flop_count [llength $order]
set unclocked [expr {-$flop_count}]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr unclocked }
}
if {$unclocked != 0} {
  utl::error FLW 920 "$unclocked scan flip-flops have neither core_clk nor cfg_clk"
}

# ----------------------------------------------------------------------------
# Cut into chains of equal length
# ----------------------------------------------------------------------------

set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $flop_count / $chain_count}]
  set members [lrange $order $start [expr {$end - 1}]]

  # A chain never ends on a first synchronizer stage.
  set last [lindex $members end]
  if {$last in $first_stages} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }
  lappend chains $members
  set start $end
}

# ----------------------------------------------------------------------------
# Connect
# ----------------------------------------------------------------------------

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst term} {
  set iterm [$inst findITerm $term]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$term"]
    $iterm connect $net
  }
  return $net
}

set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous ""
  foreach inst [lindex $chains $chain] {
    if {$previous eq ""} {
      [$inst findITerm SI] connect [port_net "scan_in\[$chain\]"]
    } else {
      set shift_net [output_net $previous QN]
      set launch_clock [[$previous findITerm CLK] getNet]

      # A negative-level lockup latch on the launching clock holds the bit
      # for half a cycle where a chain passes from cfg_clk to core_clk flops.
      set crossing [expr {[dict exists $cfg_names [$previous getName]]
        && ![dict exists $cfg_names [$inst getName]]}]
      if {$crossing} {
        regexp {_([A-Z]+)$} [[$previous getMaster] getName] -> vt
        set latch_master [$db findMaster DLLx1_ASAP7_75t_$vt]
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
        [$latch findITerm D] connect $shift_net
        [$latch findITerm CLK] connect $launch_clock
        set shift_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
        [$latch findITerm Q] connect $shift_net
        lassign [$inst getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        incr latches
      }
      [$inst findITerm SI] connect $shift_net
    }
    set previous $inst
  }

  # The scan output port leaves its tie cell for the last flop.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$bterm getNet]
  $bterm connect [output_net $previous QN]
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    foreach iterm [$tie_net getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
    }
    if {[llength [$tie_net getITerms]] == 0} { odb::dbNet_destroy $tie_net }
  }
}

# Lockup latches on the supplies
global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lengths [lmap members $chains { llength $members }]
utl::info FLW 921 "Stitched $flop_count scan flip-flops into $chain_count chains of\
  [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], with $latches lockup latches."
