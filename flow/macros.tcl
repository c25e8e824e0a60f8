# ============================================================================
# macros.tcl : bank rows, share macro and channel blockages
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Channel that takes a pair's wrappers and hold buffers
set channel 14.0

# Macros that do not abut keep the M4 spacing of wide metal apart, since
# their obstructions cover M1 to M4 whole.
set macro_gap 0.072

# Instances of one master, in the order of their array index (a single
# instance may have none)
proc macros_by_index {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
      set index 0
    }
    lappend found [list $index $inst]
  }
  set indexes [lsort -integer -unique [lmap entry $found { lindex $entry 0 }]]
  if {[llength $indexes] != [llength $found]} {
    utl::error FLW 901 "instances of $master_name share an array index"
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

proc snap_down {value origin pitch} {
  expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# ----------------------------------------------------------------------------
# Bank rows
# ----------------------------------------------------------------------------

set power_banks [macros_by_index fakeram_256x128]
set sinr_banks [macros_by_index fakeram_256x64]
if {[llength $power_banks] != 8 || [llength $sinr_banks] != 8} {
  utl::error FLW 902 "expected 8 power and 8 SINR banks, found [llength $power_banks] and [llength $sinr_banks]"
}
lassign [size_of [lindex $power_banks 0]] bank_width power_height
lassign [size_of [lindex $sinr_banks 0]] sinr_width sinr_height

# Pairs from the east edge westward: bank 2p+1 has its pins west, bank 2p
# east, both facing the pair channel. Backs of neighbouring pairs stand the
# least macro gap apart.
set right $core_urx
set bank_x [lrepeat 8 0]
for {set pair 3} {$pair >= 0} {incr pair -1} {
  set x_west_pins [snap_down [expr {$right - $bank_width - $macro_gap}] $core_llx $site_width]
  set x_east_pins [snap_down [expr {$x_west_pins - $channel - $bank_width}] $core_llx $site_width]
  lset bank_x [expr {2 * $pair + 1}] $x_west_pins
  lset bank_x [expr {2 * $pair}] $x_east_pins
  set right $x_east_pins
}
set memory_west [lindex $bank_x 0]

# Power banks flush with the north edge, flipped so that address and control
# pins face the update engine below; SINR banks flush with the south edge.
set power_y [expr {$core_ury - $power_height}]
for {set n 0} {$n < 8} {incr n} {
  set x [lindex $bank_x $n]
  if {$n % 2 == 0} {
    place [lindex $power_banks $n] $x $power_y R180
    place [lindex $sinr_banks $n] $x $core_lly MY
  } else {
    place [lindex $power_banks $n] $x $power_y MX
    place [lindex $sinr_banks $n] $x $core_lly R0
  }
}

# ----------------------------------------------------------------------------
# Share macro
# ----------------------------------------------------------------------------

# Centred under the backs of pairs 2 and 3, pins west towards the channel of
# pair 2, just under the power row. At LAGS 2 the gap between the bank rows
# is only 1.1 um taller than the macro, so the macro and the banks above and
# below it form a wall over M1 to M4 across the whole core, which signals
# cross on M6 alone. Here only pair 3 and the egress lie beyond it. The
# macro snaps to the M4 tracks rather than to an eight-row step; its pin
# centres lie 0.060 um above a multiple of the M4 pitch from its lower edge.
set share [macros_by_index fakeram7_64x256]
if {[llength $share] != 1} {
  utl::error FLW 903 "expected one share macro, found [llength $share]"
}
lassign [size_of $share] share_width share_height
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_origin [expr {[lindex [$m4_grid getGridY] 0] / double($dbu)}]
set m4_pitch [expr {([lindex [$m4_grid getGridY] 1] - [lindex [$m4_grid getGridY] 0]) / double($dbu)}]
set share_x [snap_down [expr {[lindex $bank_x 6] - $share_width / 2}] $core_llx $site_width]
set share_y [expr {[snap_down [expr {$power_y - $macro_gap - $share_height + 0.060}] \
  $m4_origin $m4_pitch] - 0.060}]
if {$share_y < $core_lly + $sinr_height} {
  utl::error FLW 904 "no room for the share macro between the bank rows"
}
place $share $share_x $share_y R0

# ----------------------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------------------

# Rows in a gap narrower than the pair channel get no taps, so such gaps
# beside a macro (to another macro or to the core edge) are blocked.
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr {$value / double($dbu)}
  }]
}

proc block_gap {x1 y1 x2 y2} {
  if {$x2 - $x1 > 1e-6 && $y2 - $y1 > 1e-6} {
    create_blockage -region [list $x1 $y1 $x2 $y2]
  }
}

foreach box $boxes {
  lassign $box llx lly urx ury

  # Core edges
  if {$llx - $core_llx < $channel} { block_gap $core_llx $lly $llx $ury }
  if {$core_urx - $urx < $channel} { block_gap $urx $lly $core_urx $ury }
  if {$lly - $core_lly < $channel} { block_gap $llx $core_lly $urx $lly }
  if {$core_ury - $ury < $channel} { block_gap $llx $ury $urx $core_ury }

  # Neighbouring macros to the east and to the north
  foreach other $boxes {
    lassign $other other_llx other_lly other_urx other_ury
    set gap_x [expr {$other_llx - $urx}]
    set low [expr {max($lly, $other_lly)}]
    set high [expr {min($ury, $other_ury)}]
    if {$gap_x >= 0 && $gap_x < $channel && $high > $low} {
      block_gap $urx $low $other_llx $high
    }
    set gap_y [expr {$other_lly - $ury}]
    set low [expr {max($llx, $other_llx)}]
    set high [expr {min($urx, $other_urx)}]
    if {$gap_y >= 0 && $gap_y < $channel && $high > $low} {
      block_gap $low $ury $high $other_lly
    }
  }
}

# The channel of pair 2 runs beside the share macro, and the nets that
# cross the wall on M6 drop into it at its north mouth. Logic there is
# thinned to half, so that the mouth keeps its M3 and M6 tracks.
set mouth_west [expr {[lindex $bank_x 4] + $bank_width}]
set mouth_east [lindex $bank_x 5]
create_blockage -region [list $mouth_west [expr {$power_y - 15.0}] $mouth_east [expr {$power_y + 10.0}]] \
  -max_density 50

puts [format "Memory region from x = %.3f um, pair channels %.3f um" $memory_west \
  [expr {[lindex $bank_x 1] - [lindex $bank_x 0] - $bank_width}]]
