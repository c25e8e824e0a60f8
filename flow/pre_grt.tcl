# ============================================================================
# pre_grt.tcl : global routing capacity by layer
# ============================================================================

# Decap cells, before the router
source $::env(FLOW_DIR)/decap_cells.tcl

# The reserve stands for what detailed routing loses to pin access, vias
# and spacing rules. That is most on M2 and M3, where the cells' pins are
# reached, and least on M5 to M7, which only vias pass. Over the macros M6
# is the only horizontal layer, so its reserve decides whether the traffic
# between the memory channels fits. M6 reserves less than M5 and M7: the
# router left no violation where the global route put one track more than
# a 15% reserve allows on 11 M6 cells at the wall's west edge.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.15
# Estimates from the global routes follow the extraction rules, as the
# tree's did.
set_extraction_rules_file -flow $::env(RCX_RULES)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
