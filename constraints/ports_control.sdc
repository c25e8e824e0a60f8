# ============================================================================
# ports_control.sdc : control interface budgets
# ============================================================================

set outside [at_mean_arrival cfg_clk]

# AXI4-Lite
set control_in  [get_ports -filter "direction == input"  s_axil_*]
set control_out [get_ports -filter "direction == output" s_axil_*]
set_input_delay  {*}$outside -max $control_budget $control_in
set_input_delay  {*}$outside -min 0   $control_in
set_output_delay {*}$outside -max $control_budget $control_out
set_output_delay {*}$outside -min 0   $control_out
