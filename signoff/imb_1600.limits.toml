kind = "block"
kit = "asap7"
cells = 164000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.3
macro_mw.fakeram_256x64 = 2.2
macro_mw.fakeram7_64x256 = 4.4

[timing]
max_delay_ns = 0.625

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.248]
output_ns = [0.0, 0.248]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "upd_*"
modes = ["func"]
input_ns = [0.0, 0.313]
output_ns = [0.0, 0.313]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.69]
output_ns = [0.0, 0.69]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_field_cycles"
max = 32

[[goal]]
figure = "bench_field_updates"
min = 32

[[goal]]
figure = "bench_update_latency_cycles"
max = 64

# Outline of the 1.47 GHz block, kept so that the faster grade drops into
# the same floorplan slot
[[goal]]
figure = "die_area_um2"
min = 50500
max = 51310
