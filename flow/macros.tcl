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

# Power banks at the north edge, flipped so that address and control pins
# face the update engine below; SINR banks flush with the south edge. The
# pin centres of a flipped bank lie 0.060 um below its upper edge, and a
# power bank stands just low enough to put them on the M4 tracks.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_origin [expr {[lindex [$m4_grid getGridY] 0] / double($dbu)}]
set m4_pitch [expr {([lindex [$m4_grid getGridY] 1] - [lindex [$m4_grid getGridY] 0]) / double($dbu)}]
set power_y [expr {[snap_down [expr {$core_ury - 0.060}] $m4_origin $m4_pitch] + 0.060 - $power_height}]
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

# West of the bank rows, at mid height, pins east towards the update
# engine. Between the bank rows it would leave only a 1.9 um gap over M1
# to M4, a wall across the core; here the lanes and the spine pass it on
# both sides. Its pin centres lie 0.060 um above its lower edge, on an M4
# track.
set share [macros_by_index fakeram7_64x256]
if {[llength $share] != 1} {
  utl::error FLW 903 "expected one share macro, found [llength $share]"
}
lassign [size_of $share] share_width share_height
set share_x [snap_down [expr {$memory_west - $channel - $share_width}] $core_llx $site_width]
set share_y [expr {[snap_down [expr {($core_lly + $core_ury - $share_height) / 2 + 0.060}] \
  $m4_origin $m4_pitch] - 0.060}]
place $share $share_x $share_y MY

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

# The shares macro's pins take every M4 track on its east face, and the
# lanes of chain 2 pass under it towards the spine. The blockage thins logic
# there, so that the pin escapes keep their M2 and M4 tracks. Its rows are
# kept (tapcell.tcl), and it turns soft after global placement
# (post_global_place.tcl). At 50% it held 32% against 37% around it, and the
# global route overflowed on 40 edges beside it; at 25% it holds about half
# the density around it, with no more overflow than the empty region gave
# (run pnr-3.1-blockage, steps b2 and b3).
set share_east [expr {$share_x + $share_width}]
create_blockage -region [list [expr {$share_east - 4.0}] [expr {$share_y - 16.0}] \
  [expr {$share_east + 6.0}] [expr {$share_y + $share_height}]] -max_density 25

puts [format "Memory region from x = %.3f um, pair channels %.3f um" $memory_west \
  [expr {[lindex $bank_x 1] - [lindex $bank_x 0] - $bank_width}]]
