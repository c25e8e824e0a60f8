# ============================================================================
# flow.sdc : functional constraints as the layout flow reads them
# ============================================================================

# The flow reads a copy of its SDC from the results folder, from where the
# constraints' own relative sources are not found, so it reads them by path.
source $::env(IMB_SDC_FILE)

# Scan enable left free
# The functional mode holds scan_en at 0, which leaves the shift paths
# untimed. The flow frees it, so that those paths get hold repair too; the
# sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
