# ============================================================================
# tools.mk : tool rules of the project, one include per step
# ============================================================================

include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk
include tools/checks.mk
include tools/views.mk
