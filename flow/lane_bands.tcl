# ============================================================================
# lane_bands.tcl : lanes in one band per receive chain
# ============================================================================

# Lane j = 8c + n serves chain c. Its registers, and the logic that feeds
# or reads only lanes of chain c (such as the first stages of the energy
# unit's lane select), go into band c of the region west of the memories
# (chain 0 north), beside the sample pins of that chain. The bands fence
# the lanes during placement alone; place_repair.tcl lifts them.

set block [ord::get_db_block]
set core [$block getCoreArea]
set memory_west [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {fakeram_256x128 fakeram_256x64}} {
    set memory_west [expr {min($memory_west, [[$inst getBBox] xMin])}]
  }
}

# A strip between the bands and the memories stays free for the logic that
# all chains share (energy select, sample and configuration distribution).
source $::env(FLOW_DIR)/bands.tcl
set dbu [$block getDbUnitsPerMicron]
set spine 12.0
set bands [chain_bands $spine]

# Chain of each lane register, and of each cell that feeds or reads the
# lanes of one chain alone
proc claim {owners name chain} {
  upvar $owners chain_of
  if {[dict exists $chain_of $name] && [dict get $chain_of $name] != $chain} {
    dict set chain_of $name shared
  } else {
    dict set chain_of $name $chain
  }
}

set chain_of [dict create]
for {set lane 0} {$lane < 32} {incr lane} {
  set chain [expr {$lane / 8}]
  set registers [get_cells "g_lane\\\[$lane\\\].*"]
  foreach cell $registers {
    claim chain_of [get_full_name $cell] $chain
  }
  set inputs [get_pins -of_objects $registers -filter "direction == input"]
  set outputs [get_pins -of_objects $registers -filter "direction == output"]
  foreach cell [concat [get_fanin -to $inputs -only_cells] [get_fanout -from $outputs -only_cells]] {
    set name [get_full_name $cell]
    if {$name eq "" || [get_property $cell is_sequential] || [get_property $cell is_macro]} continue
    claim chain_of $name $chain
  }
}

# Bands and their members
set groups {}
for {set chain 0} {$chain < 4} {incr chain} {
  set region [odb::dbRegion_create $block lanes_chain$chain]
  $region setRegionType INCLUSIVE
  lassign [lindex $bands $chain] top bottom
  odb::dbBox_create $region [$core xMin] [expr {round($bottom * $dbu)}] \
    [expr {$memory_west - round($spine * $dbu)}] [expr {round($top * $dbu)}]
  lappend groups [odb::dbGroup_create $region lanes_chain$chain]
}
set members 0
dict for {name chain} $chain_of {
  if {$chain eq "shared"} continue
  [lindex $groups $chain] addInst [sta::sta_to_db_inst [get_cells $name]]
  incr members
}
utl::info FLW 930 "Placed $members lane cells in four chain bands, edges [lmap band $bands { format %.2f [lindex $band 0] }] um."
