# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_extraction_rules_file -flow $::env(RCX_RULES)
set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup_margin $::env(SETUP_SLACK_MARGIN)

# Worst setup and hold slack in ps, extracted
proc slacks {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 960 [format "%s: worst setup slack %.1f ps, worst hold slack %.1f ps." \
    $label $setup $hold]
  list $setup $hold
}

# Placement and connections before the edits
proc signatures {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $found
}
proc pin_counts {} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set found [$net getName] [llength [$net getITerms]]
  }
  return $found
}

lassign [slacks "Routed"] setup hold

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Only ends within the flow's margins are repaired. The flow's extraction
# reads setup a few ps better than sign-off's on the port paths, so setup
# keeps a margin too. An ECO of a few cells leaves the rest of the layout as
# it is.
if {$setup < $setup_margin || $hold < 0} {
  # Only the fillers are taken out: the decap cells, which share their LEF
  # class, stay where the layout placed them.
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
  set cells_before [signatures]
  set pins_before [pin_counts]
  global_route -start_incremental

  if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -verbose
  }
  if {$hold < 0} {
    repair_timing -hold -hold_margin $hold_margin -verbose
  }

  # Cells that stayed are locked, so that legalizing moves only new and
  # resized ones.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Wires of every net whose pins changed or moved are drawn again.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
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
  utl::info FLW 961 "[dict size $touched] nets touched by the repair, $destroyed wires taken up."

  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  slacks "Repaired"
} else {
  utl::info FLW 962 "No end fails: the routed database is kept as it is."
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# The final stage reads this database as its routed one.
file mkdir $::env(ECO_RESULTS_DIR)
orfs_write_db $::env(ECO_RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(ECO_RESULTS_DIR)/5_route.sdc
write_def $::env(ECO_RESULTS_DIR)/5_route.def
