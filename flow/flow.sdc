# ============================================================================
# flow.sdc : functional constraints as the layout flow reads them
# ============================================================================

# The flow reads a copy of its SDC from the results folder, from where the
# constraints' own relative sources are not found, so it reads them by path.
source $::env(IMB_SDC_FILE)
