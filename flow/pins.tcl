# ============================================================================
# pins.tcl : pin regions by interface and edge
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set core_llx [expr {[$core xMin] / double($dbu)}]

# Memory region and the gap between the bank rows
set memory_west 1e9
set gap_low $core_lly
set gap_high $core_ury
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  switch [$master getName] {
    fakeram_256x128 { set gap_high [expr {min($gap_high, [$box yMin] / double($dbu))}] }
    fakeram_256x64 { set gap_low [expr {max($gap_low, [$box yMax] / double($dbu))}] }
    default continue
  }
  set memory_west [expr {min($memory_west, [$box xMin] / double($dbu))}]
}

proc region {edge from to} {
  format "%s:%.2f-%.2f" $edge $from $to
}

# ----------------------------------------------------------------------------
# West: samples, one band per chain, chain 0 north
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/bands.tcl
set bands [chain_bands 12.0]
set middle [lindex $bands 1 1]
set control_half 6.0

for {set chain 0} {$chain < 4} {incr chain} {
  lassign [lindex $bands $chain] high low
  set high [expr {$high - 1}]
  set low [expr {$low + 1}]
  if {$chain == 1} { set low [expr {$middle + $control_half}] }
  if {$chain == 2} { set high [expr {$middle - $control_half}] }
  set bits {}
  for {set bit [expr {48 * $chain}]} {$bit < 48 * ($chain + 1)} {incr bit} {
    lappend bits [get_ports "s_axis_tdata\[$bit\]"]
  }
  set_io_pin_constraint -pin_names $bits -region [region left $low $high]
}

# Field start, beams and handshake between bands 1 and 2
set_io_pin_constraint -pin_names [get_ports {s_axis_tuser* s_axis_tvalid s_axis_tready}] \
  -region [region left [expr {$middle - $control_half + 0.5}] [expr {$middle + $control_half - 0.5}]]

# ----------------------------------------------------------------------------
# East: update stream at mid height of the gap between the bank rows
# ----------------------------------------------------------------------------

set gap_middle [expr {($gap_low + $gap_high) / 2}]
set_io_pin_constraint -pin_names [get_ports {upd_data* upd_valid upd_ready}] \
  -region [region right [expr {$gap_middle - 15}] [expr {$gap_middle + 15}]]

# ----------------------------------------------------------------------------
# North: control, scan, resets and clocks over the lanes
# ----------------------------------------------------------------------------

set span [expr {$memory_west - $core_llx}]
set_io_pin_constraint -pin_names [get_ports s_axil_*] \
  -region [region top [expr {$core_llx + 2}] [expr {$core_llx + 0.6 * $span}]]
set_io_pin_constraint -pin_names [get_ports {scan_in* scan_out*}] \
  -region [region top [expr {$core_llx + 0.62 * $span}] [expr {$core_llx + 0.85 * $span}]]
set_io_pin_constraint -pin_names [get_ports {core_rst_n cfg_rst_n scan_en}] \
  -region [region top [expr {$core_llx + 0.86 * $span}] [expr {$memory_west - 6}]]

# Clock pins at the boundary between lanes and memories
set_io_pin_constraint -pin_names [get_ports {core_clk cfg_clk}] \
  -region [region top [expr {$memory_west - 5}] [expr {$memory_west - 1}]]
