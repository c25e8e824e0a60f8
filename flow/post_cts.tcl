# ============================================================================
# post_cts.tcl : constraints on the built tree, then timing repair
# ============================================================================

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again once the tree stands, and only then is timing repaired.
set ::clock_tree_built 1
read_sdc $::env(IMB_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
