# ============================================================================
# ports_stream.sdc : sample and update stream budgets
# ============================================================================

set outside [at_mean_arrival core_clk]

# Sample stream
set stream_in  [get_ports -filter "direction == input"  s_axis_*]
set stream_out [get_ports -filter "direction == output" s_axis_*]
set_input_delay  {*}$outside -max $stream_budget $stream_in
set_input_delay  {*}$outside -min 0   $stream_in
set_output_delay {*}$outside -max $stream_budget $stream_out
set_output_delay {*}$outside -min 0   $stream_out

# Update stream
set update_in  [get_ports -filter "direction == input"  upd_*]
set update_out [get_ports -filter "direction == output" upd_*]
set_input_delay  {*}$outside -max $update_budget $update_in
set_input_delay  {*}$outside -min 0   $update_in
set_output_delay {*}$outside -max $update_budget $update_out
set_output_delay {*}$outside -min 0   $update_out
