# ============================================================================
# ports_load.sdc : port drivers and loads
# ============================================================================

# Drivers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Loads
set_load 5  [get_ports {core_clk cfg_clk core_rst_n cfg_rst_n}]
set_load 5  [get_ports s_axis_*]
set_load 10 [get_ports upd_*]
set_load 10 [get_ports s_axil_*]
set_load 10 [get_ports scan_*]
