# ============================================================================
# spare_trial.tcl : trial metal-only ECO with one spare cluster
# ============================================================================

# A change that keeps the function: two spare inverters go in series into
# the data input of a register near the cluster, and the spare flip-flop is
# clocked from that register's leaf. It tries the steps of the integration
# notes on the routed block and is no release.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
set_extraction_rules_file -flow $::env(RCX_RULES)
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set cluster $::env(TRIAL_CLUSTER)
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]

# ----------------------------------------------------------------------------
# Register to change
# ----------------------------------------------------------------------------

# The functional flip-flop within 20 um of the cluster whose data input has
# the most setup slack, so that two inverter delays cost nothing
set flop [$block findInst ${cluster}_flop0]
lassign [$flop getLocation] cluster_x cluster_y
set best ""
set best_slack -inf
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  if {abs($x - $cluster_x) + abs($y - $cluster_y) > 20 * $dbu} continue
  set slack [get_property [get_pins $name/D] slack_max]
  if {![string is double -strict $slack] || $slack > 1e6} continue
  if {$slack > $best_slack} {
    set best $inst
    set best_slack $slack
  }
}
set target [$best getName]
utl::info FLW 990 [format "Register %s, %.1f ps of setup slack at D." $target $best_slack]

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

global_route -start_incremental

# The spares and their tie nets are dont_touch, which refuses connections.
set inv0 [$block findInst ${cluster}_inv0]
set inv1 [$block findInst ${cluster}_inv1]
set high [$block findNet ${cluster}_hi]
set low [$block findNet ${cluster}_lo]
foreach object [list $inv0 $inv1 $flop $high $low] {
  $object setDoNotTouch 0
}

# Inverter pair into the data input
set data_pin [$best findITerm D]
set data_net [$data_pin getNet]
set first [odb::dbNet_create $block eco_${cluster}_first]
set second [odb::dbNet_create $block eco_${cluster}_second]
[$inv0 findITerm A] disconnect
[$inv0 findITerm A] connect $data_net
[$inv0 findITerm Y] connect $first
[$inv1 findITerm A] disconnect
[$inv1 findITerm A] connect $first
[$inv1 findITerm Y] connect $second
$data_pin disconnect
$data_pin connect $second

# Flip-flop on the register's leaf, with its scan enable
set clock_net [[$best findITerm CLK] getNet]
set enable_net [[$best findITerm SE] getNet]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $clock_net
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $enable_net

# Taken spares leave the spare names, and what stays spare is dont_touch
# again.
foreach inst [list $inv0 $inv1 $flop] {
  $inst rename [string map [list spare_ eco_] [$inst getName]]
}
foreach net [list $high $low] {
  $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------

set touched [list $data_net $first $second $high $low $clock_net $enable_net]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
file mkdir $::env(TRIAL_DIR)
detailed_route -output_drc $::env(TRIAL_DIR)/drc.rpt -verbose 0
set violations [detailed_route_num_drvs]

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -through [get_pins $target/D] -format full -digits 1
report_checks -path_delay min -through [get_pins $target/D] -format full -digits 1
utl::info FLW 991 [format "Trial ECO: %d nets rerouted, %d router violations; worst setup %.1f ps (%.1f before),\
  worst hold %.1f ps (%.1f before)." [llength $touched] $violations $setup_after $setup_before \
  $hold_after $hold_before]

write_db $::env(TRIAL_DIR)/trial.odb
write_def $::env(TRIAL_DIR)/trial.def
write_verilog $::env(TRIAL_DIR)/trial.v
