# ============================================================================
# pins.tcl : pin places of release 2.1, kept fixed
# ============================================================================

# Pins keep the places and order of release 2.1, so that the block drops
# into the same slot. Each is placed and fixed before the pin placer runs,
# which then has nothing left to move.
source $::env(FLOW_DIR)/pin_places.tcl
