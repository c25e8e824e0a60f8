# ============================================================================
# report_timing.tcl : slow-corner timing and congestion of a stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ODB_FILE)] [file rootname [file tail $::env(ODB_FILE)]].sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup at the slow corner, with the SDC's derates and uncertainty
# ----------------------------------------------------------------------------

puts "\n== worst slack, total negative slack (setup, worst of both corners)"
report_worst_slack -max -digits 1
report_tns -digits 1

puts "\n== worst hold slack (ideal clocks, worst of both corners)"
report_worst_slack -min -digits 1

puts "\n== area"
report_design_area

puts "\n== 10 worst endpoints (slow, setup)"
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -format summary -digits 1

puts "\n== worst path in full (slow, setup)"
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1

puts "\n== worst paths per clock (slow, setup)"
foreach clock {core_clk cfg_clk} {
  report_checks -path_delay max -corner slow -to [get_clocks $clock] -format summary -digits 1
}

# ----------------------------------------------------------------------------
# Estimated congestion
# ----------------------------------------------------------------------------

puts "\n== global route estimate"
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose
