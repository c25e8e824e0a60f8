# ============================================================================
# pdn.tcl : M1 rails and M5 to M9 supply mesh
# ============================================================================

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps
# The drop on each layer grows with its own pitch and the square of the
# pitch of the layer above. M6 carries most horizontal signals over the
# macros, so its straps are sparse, and the M8 and M9 mesh, which takes no
# signal track, is dense enough that M6 and M7 feed short spans.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  2.70 -offset 1.500
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.80 -offset 3.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 10.80 -offset 5.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 10.80 -offset 5.000

# Vias; the two upper pairs need wider cut pitches than pdngen's own, or
# the V6 spacing rule and the GDS via check fail.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The SRAM supply pins are M4 stripes across the whole macro. M5 straps over
# each macro pick them up and join the core mesh at M6. They are as dense as
# the core's M5, so that a macro keeps as many M5 to M6 vias under the
# sparse M6 straps as it had under dense ones.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" && [$master getName] ni $macro_masters} {
    lappend macro_masters [$master getName]
  }
}
define_pdn_grid -macro -name memories -cells $macro_masters -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid memories -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 1.000
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078
