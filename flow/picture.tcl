# ============================================================================
# picture.tcl : layout picture from a DEF
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Macros, blockages and pins over the cell density, without the supply
# mesh; single cells are too small to draw at this width. A routed layout
# adds its clock wires, since its signal wires would cover everything.
set view {}
foreach option {
  {Layers/* false}
  {Nets/* false}
  {Instances/* true}
  {Blockages/* true}
} {
  lappend view -display_option $option
}
if {[info exists ::env(PICTURE_ROUTED)]} {
  foreach option {
    {Layers/* true}
    {Layers/M1 false}
    {Layers/M8 false}
    {Layers/M9 false}
    {Nets/* false}
    {Nets/Clock true}
  } {
    lappend view -display_option $option
  }
  save_image -width 700 {*}$view \
    -display_option {{Heat Maps/Placement Density} true} $::env(IMAGE_FILE)
} else {
  save_image -width 1000 {*}$view \
    -display_option {{Heat Maps/Placement Density} true} $::env(IMAGE_FILE)

  # Estimated congestion over the same view
  if {[info exists ::env(CONGESTION_FILE)]} {
    save_image -width 700 {*}$view \
      -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $::env(CONGESTION_FILE)
  }
}
