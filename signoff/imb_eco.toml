# ============================================================================
# imb_eco.toml : sign-off of the metal-only ECO of release 2.1
# ============================================================================

include = "signoff/imb.limits.toml"
name   = "imb_eco"
design = "build/eco/src/design.json"
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/eco/synth/imb_synth.v"
def   = "build/eco/pnr/final.def"
gds   = "build/eco/pnr/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Macros: own simulation models, since the kit's ORs writes or is a stub
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# Reset inputs
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each synchronized by two flip-flops in its own clock domain"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis"

# Structure
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from cfg_clk to core_clk flip-flops"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is not decoded"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY and SLVERR, whose low response bit is 0"

# ECO size: the 22 taken spares are renamed, so each counts once as
# removed and once as added
[[goal]]
figure = "cells_added"
max    = 22

[[goal]]
figure = "cells_removed"
max    = 22

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"

# Frozen release 2.0 layout, the start of the ECO
[frozen]
start  = "build/pnr/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M8", "M9"]
except = ["spare_c17_flop0", "u_ingress.held_clear_seen$_SDFF_PP0_",
          "spare_c79_flop0", "u_ingress.sample_held$_SDFF_PP0_"]
reason = "the two spare flip-flops taken by the ECO are renamed and join ungated core_clk leaves of the frozen clock tree; the spare-cell check holds them, like every taken spare, at their spare places with their masters"

