# ============================================================================
# views_layout.tcl : abstract, netlists and parasitics of the routed block
# ============================================================================

set views_dir $::env(VIEWS_DIR)
read_db $::env(VIEWS_ODB)

# Abstract
write_abstract_lef -bloat_occupied_layers $views_dir/imb.lef

# Netlists
# Fill, tap and decap cells have supply pins only. The netlist for timing
# and simulation leaves them out, and the one for chip-level LVS keeps them
# with every supply connection.
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0} {
            lappend physical_masters [$master getName]
        }
    }
}
if {![llength $physical_masters]} {
    error "no fill, tap or decap masters in [file tail $::env(VIEWS_ODB)]"
}
write_verilog -remove_cells $physical_masters $views_dir/imb.v
write_verilog -include_pwr_gnd $views_dir/imb_lvs.v

# Parasitics
# The platform has one extraction model and no interconnect corners, so one
# nominal SPEF serves the slow and the fast corner. Resistance comes from the
# technology LEF, as in the flow's final SPEF, because setRC.tcl's values
# serve only the estimates before routing. Extraction runs last, since it
# drops the router's patches from the database.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $views_dir/imb_nominal.spef
