# ============================================================================
# eco_cones.tcl : functional ECO of new fan-in cones on the routed block
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set ::env(RESULTS_DIR) [file dirname $::env(ECO_START_ODB)]
load_design [file tail $::env(ECO_START_ODB)] [file tail $::env(ECO_START_SDC)]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_extraction_rules_file -flow $::env(RCX_RULES)

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_CONES)

set prefix eco_floor
proc fail {text} {
  utl::error FLW 970 $text
}

# Worst setup and hold slack in ps, extracted
proc slacks {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 971 [format "%s: worst setup slack %.1f ps, worst hold slack %.1f ps." \
    $label $setup $hold]
  list $setup $hold
}

proc signature {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

# Flops, latches, clock gates and macros end a cone and are never swept.
proc is_boundary {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { return 1 }
  return [regexp {^(DFF|SDF|ICG|DHL|DLL|TAPCELL|FILLER|DECAP)} [$master getName]]
}

slacks "Start"

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [signature $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Cone boundary: nets of the routed block that drive the new cones
# ----------------------------------------------------------------------------

# A register output whose paths have little setup slack reaches the new cone
# through a buffer of its own, placed beside the register, so that those
# paths see one small load close by instead of the cone's inputs and their
# wire. The others feed the cone directly.
set buffer_name BUFx2_ASAP7_75t_R
set buffer_below_ps 60
set buffer_master [$db findMaster $buffer_name]
if {$buffer_master eq "NULL"} { fail "no master $buffer_name" }
set net_map [dict create]
set new_cells {}
set anchors [dict create]
foreach entry $eco_boundary {
  lassign $entry net kind name pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { fail "port $name not found" }
    dict set net_map $net [$bterm getNet]
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "cone input $name not found" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "cone input $name/$pin has no net" }
    set slack [get_property [get_pins [list "$name/$pin"]] slack_max]
    if {$slack >= $buffer_below_ps} {
      dict set net_map $net [$iterm getNet]
      continue
    }
    utl::info FLW 975 [format "%s/%s: %.1f ps of setup slack, buffered for the cone." $name $pin $slack]
    set index [llength $new_cells]
    set buffer [odb::dbInst_create $block $buffer_master ${prefix}_buffer_$index]
    set output [odb::dbNet_create $block ${prefix}_input_$index]
    [$buffer findITerm A] connect [$iterm getNet]
    [$buffer findITerm Y] connect $output
    dict set net_map $net $output
    dict set anchors [$buffer getName] [$inst getLocation]
    lappend new_cells $buffer
  }
}

# ----------------------------------------------------------------------------
# New cells and nets
# ----------------------------------------------------------------------------

set index 0
foreach entry $eco_cells {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { fail "no master $master_name" }
  set inst [odb::dbInst_create $block $master ${prefix}_cell_$index]
  incr index
  foreach {pin net} $pins {
    if {![dict exists $net_map $net]} {
      dict set net_map $net [odb::dbNet_create $block ${prefix}_net_[dict size $net_map]]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "$master_name has no pin $pin" }
    $iterm connect [dict get $net_map $net]
  }
  lappend new_cells $inst
}

# Each changed register takes its D pin from the new cone, and what drove
# it before is kept for the sweep.
set swept_from {}
foreach entry $eco_registers {
  lassign $entry name net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { fail "register $name not found" }
  set d [$inst findITerm D]
  set old [$d getNet]
  $d disconnect
  if {![dict exists $net_map $net]} { fail "no new net $net for $name" }
  $d connect [dict get $net_map $net]
  if {$old ne "NULL"} { lappend swept_from $old }
}

# ----------------------------------------------------------------------------
# Sweep of the gates that drove only the old cones
# ----------------------------------------------------------------------------

set removed {}
while {[llength $swept_from]} {
  set net [lindex $swept_from 0]
  set swept_from [lrange $swept_from 1 end]
  if {[$net isSpecial] || [llength [$net getBTerms]]} continue
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
  }
  if {$loads > 0 || $driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[is_boundary $inst]} continue
  set live 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set other [$iterm getNet]
      if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]]} { set live 1 }
    }
  }
  if {$live} continue
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && ![$input isSpecial] && [$iterm isInputSignal]} {
      lappend swept_from $input
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}
utl::info FLW 972 "[llength $new_cells] cells added, [llength $removed] cells swept: $removed"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Each new cell goes to the mean place of the placed cells that it shares
# nets with, on the nearest run of sites that holds only fill or decap
# cells. Those are taken out, the rest of the block stays where it is, and
# the gaps left over are filled again at the end.
proc target {inst anchors} {
  if {[dict exists $anchors [$inst getName]]} {
    return [dict get $anchors [$inst getName]]
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
      lassign [$neighbour getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} { return {} }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Rows as lists of {x0 x1 kind inst}, kind spacer or cell, sorted by x
set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set site_width [[$row getSite] getWidth]
  dict set rows $row_y [dict create x0 $row_x x1 [expr {$row_x + $site_width * [$row getSiteCount]}] \
    site $site_width orient [$row getOrient] items {}]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set y [$box yMin]
  if {![dict exists $rows $y]} continue
  set kind [expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? "spacer" : "cell"}]
  dict with rows $y {
    lappend items [list [$box xMin] [$box xMax] $kind $inst]
  }
}
dict for {y row} $rows {
  dict set rows $y items [lsort -integer -index 0 [dict get $row items]]
}
set row_ys [lsort -integer [dict keys $rows]]

# Best site run for a cell of the given width: the free or spacer-only span
# nearest the target, over the rows within reach
proc find_run {width tx ty} {
  upvar rows rows row_ys row_ys
  set best {}
  set best_cost {}
  foreach y $row_ys {
    set dy [expr {abs($y - $ty)}]
    if {$best_cost ne "" && $dy >= $best_cost} continue
    set row [dict get $rows $y]
    set site [dict get $row site]
    set x0 [dict get $row x0]
    # Runs between cells, spacers counting as free
    set run_start $x0
    set spans {}
    foreach item [concat [dict get $row items] [list [list [dict get $row x1] [dict get $row x1] cell {}]]] {
      lassign $item a b kind
      if {$kind eq "cell"} {
        if {$a - $run_start >= $width} { lappend spans [list $run_start $a] }
        set run_start [expr {max($run_start, $b)}]
      }
    }
    foreach span $spans {
      lassign $span a b
      set x [expr {min(max($tx, $a), $b - $width)}]
      set x [expr {$x0 + (($x - $x0 + $site - 1) / $site) * $site}]
      if {$x + $width > $b} { set x [expr {$x - $site}] }
      if {$x < $a} continue
      set cost [expr {abs($x - $tx) + $dy}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best [list $x $y]
      }
    }
  }
  return $best
}

set spacers_removed {}
set pending $new_cells
for {set round 0} {$round < 20 && [llength $pending]} {incr round} {
  set later {}
  foreach inst $pending {
    set place [target $inst $anchors]
    if {$place eq ""} {
      lappend later $inst
      continue
    }
    lassign $place tx ty
    set width [[$inst getMaster] getWidth]
    set run [find_run $width $tx $ty]
    if {$run eq ""} { fail "no free sites for [$inst getName]" }
    lassign $run x y
    set kept {}
    foreach item [dict get $rows $y items] {
      lassign $item a b kind other
      if {$kind eq "spacer" && $a < $x + $width && $b > $x} {
        lappend spacers_removed [$other getName]
        odb::dbInst_destroy $other
        continue
      }
      lappend kept $item
    }
    lappend kept [list $x [expr {$x + $width}] cell $inst]
    dict set rows $y items [lsort -integer -index 0 $kept]
    $inst setOrient [dict get $rows $y orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set pending $later
}
if {[llength $pending]} { fail "[llength $pending] new cells left without a place" }
utl::info FLW 974 "[llength $spacers_removed] fill and decap cells taken out for the new cells."
global_connect

# The legalizer must leave every cell where it is now.
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ----------------------------------------------------------------------------
# Routing of the nets whose pins changed or moved
# ----------------------------------------------------------------------------

set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $cells_before [$inst getName]]
        || [dict get $cells_before [$inst getName]] ne [signature $inst]} { set moved 1 }
  }
  if {$moved || ![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name $net
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 973 "[dict size $touched] nets touched by the ECO, $destroyed wires taken up."

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_cones_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
slacks "ECO"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# The final stage reads this database as its routed one.
file mkdir $::env(ECO_RESULTS_DIR)
orfs_write_db $::env(ECO_RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(ECO_RESULTS_DIR)/5_route.sdc
write_def $::env(ECO_RESULTS_DIR)/5_route.def
