# ============================================================================
# post_cts.tcl : SRAM clocks, constraints on the tree, timing repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Kind of a master in the clock network, from its Liberty cell
proc clock_kind {master} {
  set name [$master getName]
  if {![info exists ::clock_kinds($name)]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set kind other
    if {$cell eq ""} {
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set kind repeater
    } elseif {[get_property $cell is_clock_gate]} {
      set kind gate
    } elseif {[get_property $cell is_sequential]} {
      set kind register
    }
    set ::clock_kinds($name) $kind
  }
  return $::clock_kinds($name)
}

# Nets of the tree below a root net, through repeaters, and through clock
# gates if asked; leaves are the drivers of nets that reach a register.
proc clock_tree {root through_gates} {
  set nets {}
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set kind [clock_kind [$inst getMaster]]
      if {$kind eq "repeater" || ($kind eq "gate" && $through_gates)} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {$kind eq "register"} {
        set leaf 1
      }
    }
    set driver [$net getFirstOutput]
    if {$leaf && $driver ne "NULL"} {
      lappend leaves [$driver getInst]
    }
  }
  return [list $nets $leaves]
}

# Mean arrival of a clock at its registers, late at the slow corner
proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[clock_kind [$inst getMaster]] ne "register"} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$sum / $count}
}

# ----------------------------------------------------------------------------
# Trees balanced
# ----------------------------------------------------------------------------

# Paths between the two clocks are timed edge to edge, so both trees must
# end at the same mean arrival. The smaller cfg_clk tree comes out earlier,
# and buffers at its root delay it to the core_clk tree.
set delay_cell BUFx4f_ASAP7_75t_L
set core_arrival [mean_arrival core_clk]
set cfg_arrival [mean_arrival cfg_clk]
set cfg_start $cfg_arrival
set delays 0
set step 0.0
while {$delays < 12 && $core_arrival - $cfg_arrival > max(5.0, $step / 2)} {
  insert_buffer -net [[[$block findBTerm cfg_clk] getNet] getName] -buffer_cell $delay_cell \
    -buffer_name cfg_clk_delay -net_name cfg_clk_delay
  estimate_parasitics -placement
  set step [expr {[mean_arrival cfg_clk] - $cfg_arrival}]
  set cfg_arrival [expr {$cfg_arrival + $step}]
  incr delays
}
utl::info FLW 943 [format "Mean arrival %.1f ps on core_clk, %.1f ps on cfg_clk with %d root\
  buffers (%.1f ps without)." $core_arrival $cfg_arrival $delays $cfg_start]

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Each macro is clocked by a buffer of its own, hung on the input net of the
# nearest ungated leaf buffer or on one of the nets above it. The buffer has
# the smallest input of the strong ones (0.5 fF), because every tap slows the
# registers under the net that it joins. The level is chosen by the macro's
# own paths: the least hold shortfall at its inputs while the setup slack of
# its inputs and of its read data stays over the floor. A macro is clocked
# no earlier than 30 ps before the registers' mean, so that it stays within
# the tree's skew bound too, and a level that clocks it more than 20 ps after
# the mean is taken only when no level up does: the specification bounds the
# insertion delay of every sink, macros included, to 380 ps, the routed
# tree's mean lies near 350 ps at the slow corner, and the routed offset of a
# macro runs some 4 ps over this placement estimate (run pnr-3.0-a6).
set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup_floor 10.0
set earliest [expr {$core_arrival - 30.0}]
set latest [expr {$core_arrival + 20.0}]
set macro_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

set leaves [lindex [clock_tree [[$block findBTerm core_clk] getNet] 0] 1]
set hung 0
foreach entry $::sram_clock_pins {
  lassign $entry macro_name net_name
  set macro [$block findInst $macro_name]
  set pin [$macro findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y

  set nearest ""
  set best 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }

  # Tree buffers from the leaf up to the root, with their input nets
  set path {}
  set levels {}
  set driver $nearest
  while {$driver ne "" && [clock_kind [$driver getMaster]] eq "repeater"} {
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    lappend path $driver
    lappend levels $input
    set up [$input getFirstOutput]
    set driver [expr {$up eq "NULL" ? "" : [$up getInst]}]
  }

  # The macro's buffer stands beside the tree buffer of the level that it
  # joins, so that the tree net gains one input pin and no long branch.
  set buffer [odb::dbInst_create $block $macro_buffer "sram_clock_buffer_$hung"]
  set output [odb::dbNet_create $block "sram_clock_$hung"]
  $output setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $output }
    if {[$iterm isInputSignal]} { set buffer_input $iterm }
  }
  $pin connect $output
  $buffer setPlacementStatus PLACED

  set sta_macro [get_cells -quiet [string map {\[ \\[ \] \\]} $macro_name]]
  set inputs [get_pins -of_objects $sta_macro -filter "direction == input"]
  set outputs [get_pins -of_objects $sta_macro -filter "direction == output"]
  set macro_clock [get_pins -of_objects $sta_macro -filter "name == clk"]
  set choice 0
  set choice_short 1e18
  set choice_setup -1e18
  set choice_late 1
  set tried {}
  for {set level 0} {$level < min(4, [llength $levels])} {incr level} {
    $buffer_input disconnect
    $buffer_input connect [lindex $levels $level]
    $buffer setLocation {*}[[lindex $path $level] getLocation]
    estimate_parasitics -placement
    set short 0.0
    set setup 1e18
    foreach input $inputs {
      set hold [get_property $input slack_min]
      if {[string is double -strict $hold] && $hold < $hold_margin} {
        set short [expr {$short + $hold_margin - $hold}]
      }
      set slack [get_property $input slack_max]
      if {[string is double -strict $slack]} { set setup [expr {min($setup, $slack)}] }
    }
    foreach output $outputs {
      set slack [get_property $output slack_max]
      if {[string is double -strict $slack]} { set setup [expr {min($setup, $slack)}] }
    }
    set arrival [get_property $macro_clock arrival_max_rise]
    lappend tried [format "%d: %.0f/%.0f/%.0f" $level $short $setup [expr {$arrival - $core_arrival}]]
    if {$level > 0 && $arrival < $earliest} break
    set late [expr {$arrival > $latest}]
    set better [expr {$setup >= $setup_floor
      ? ($choice_setup < $setup_floor || $short < $choice_short)
      : ($choice_setup < $setup_floor && $setup > $choice_setup)}]
    if {$late != $choice_late} {
      set better [expr {!$late}]
    }
    if {$level == 0 || $better} {
      set choice $level
      set choice_short $short
      set choice_setup $setup
      set choice_late $late
    }
  }
  $buffer_input disconnect
  $buffer_input connect [lindex $levels $choice]
  $buffer setLocation {*}[[lindex $path $choice] getLocation]
  utl::info FLW 941 "$macro_name clocked $choice levels above its leaf (level: hold\
    shortfall/worst setup/clock against the mean in ps, [join $tried {, }])."
  incr hung
}
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scan_reorder.tcl

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/port_buffers.tcl

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again once the tree stands, and only then is timing repaired.
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/flow.sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock wires
# ----------------------------------------------------------------------------

# Nets inside the tree (those that reach no register or macro clock pin)
# route on M5 to M7 and get twice the spacing there. Twice the width is no
# legal width on these layers (their width tables go from 0.024 or 0.032 um
# straight to five times that), and the router draws such wires at the least
# width without the extra spacing.
create_ndr -name clock_double -spacing {M5:M7 *2}
set ruled 0
foreach clock_port {core_clk cfg_clk} {
  foreach net [lindex [clock_tree [[$block findBTerm $clock_port] getNet] 1] 0] {
    set inner 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]
          && [clock_kind [[$iterm getInst] getMaster]] ni {repeater gate}} {
        set inner 0
        break
      }
    }
    if {$inner} {
      assign_ndr -ndr clock_double -net [$net getName]
      incr ruled
    }
  }
}
utl::info FLW 942 "Gave $ruled clock nets inside the tree twice the spacing."
