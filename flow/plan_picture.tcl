# ============================================================================
# plan_picture.tcl : picture of the spare clusters and decap
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells and macros without wires. The GUI's selection is not drawn
# offscreen, so the spare clusters and the decap cells are listed in pixels
# of the picture, for the caller to draw.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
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
save_image -width $width {*}$view $::env(IMAGE_FILE)

set scale [expr {$width / double([$die xMax] - [$die xMin])}]
set height [expr {round(([$die yMax] - [$die yMin]) * $scale)}]
proc pixels {box} {
  list [expr {round(([lindex $box 0] - [$::die xMin]) * $::scale)}] \
       [expr {$::height - round(([lindex $box 3] - [$::die yMin]) * $::scale)}] \
       [expr {round(([lindex $box 2] - [$::die xMin]) * $::scale)}] \
       [expr {$::height - round(([lindex $box 1] - [$::die yMin]) * $::scale)}]
}

# Clusters as their outline, decap cells one by one. Each line of a list
# holds up to 1,000 shapes, one drawing argument for the caller.
set clusters [dict create]
set decap_shapes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set bbox [$inst getBBox]
  set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  if {[regexp {^(spare_c[0-9]+)_} $name -> cluster]} {
    if {[dict exists $clusters $cluster]} {
      lassign [dict get $clusters $cluster] x0 y0 x1 y1
      set box [list [expr {min($x0, [lindex $box 0])}] [expr {min($y0, [lindex $box 1])}] \
                    [expr {max($x1, [lindex $box 2])}] [expr {max($y1, [lindex $box 3])}]]
    }
    dict set clusters $cluster $box
  } elseif {[string match decap_* $name]} {
    lassign [pixels $box] x0 y0 x1 y1
    lappend decap_shapes "rectangle $x0,$y0 $x1,$y1"
  }
}
set spare_shapes {}
dict for {cluster box} $clusters {
  lassign [pixels $box] x0 y0 x1 y1
  lappend spare_shapes "rectangle [expr {$x0 - 2}],[expr {$y0 - 2}] [expr {$x1 + 2}],[expr {$y1 + 2}]"
}
foreach {file shapes} [list $::env(DECAP_BOXES) $decap_shapes $::env(SPARE_BOXES) $spare_shapes] {
  set channel [open $file w]
  for {set first 0} {$first < [llength $shapes]} {incr first 1000} {
    puts $channel [join [lrange $shapes $first [expr {$first + 999}]] " "]
  }
  close $channel
}
utl::info FLW 980 "[dict size $clusters] spare clusters drawn."
