# ============================================================================
# eco_picture.tcl : picture of the area an ECO changed
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# ECO_CELLS holds the name patterns of the ECO's cells
proc is_eco {inst} {
  foreach pattern $::env(ECO_CELLS) {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

# The box around the ECO's cells, with a margin of 5 um
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set box {}
foreach inst [$block getInsts] {
  if {![is_eco $inst]} continue
  lassign [$inst getLocation] x y
  if {$box eq ""} {
    set box [list $x $y $x $y]
  } else {
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  }
}
if {$box eq ""} {
  error "no instance matches $::env(ECO_CELLS)"
}
lassign $box x0 y0 x1 y1
set margin [expr {5 * $unit}]
set area [list [expr {double($x0 - $margin) / $unit}] [expr {double($y0 - $margin) / $unit}] \
               [expr {double($x1 + $margin) / $unit}] [expr {double($y1 + $margin) / $unit}]]
puts "ECO area: $area um"

# Cells and macros over the placement density, without wires. The GUI's
# selection is not drawn offscreen, so the ECO's cells are listed in pixels
# of the picture, for the caller to outline.
set width 700
set view {}
foreach option {
  {Layers/* false}
  {Nets/* false}
  {Instances/* true}
  {Instances/Physical/* false}
} {
  lappend view -display_option $option
}
save_image -area $area -width $width {*}$view $::env(IMAGE_FILE)

lassign $area left bottom right top
set scale [expr {$width / ($right - $left)}]
set height [expr {round(($top - $bottom) * $scale)}]
set boxes [open $::env(BOXES_FILE) w]
foreach inst [$block getInsts] {
  if {![is_eco $inst]} continue
  set bbox [$inst getBBox]
  set px0 [expr {round(([$bbox xMin] / double($unit) - $left) * $scale)}]
  set px1 [expr {round(([$bbox xMax] / double($unit) - $left) * $scale)}]
  set py0 [expr {$height - round(([$bbox yMax] / double($unit) - $bottom) * $scale)}]
  set py1 [expr {$height - round(([$bbox yMin] / double($unit) - $bottom) * $scale)}]
  puts $boxes "rectangle $px0,$py0 $px1,$py1"
}
close $boxes
