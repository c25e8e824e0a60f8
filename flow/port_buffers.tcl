# ============================================================================
# port_buffers.tcl : a buffer at every port, kept by later repairs
# ============================================================================

# Setup repair takes port buffers out of failing paths, and the scan chains
# were stitched to their ports after the ports were buffered, so some ports
# meet logic directly. Each such port gets a buffer beside its pin, and every
# port buffer is then kept as it is.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

proc is_port_repeater {inst} {
  set name [[$inst getMaster] getName]
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

set added 0
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] in {core_clk cfg_clk}} continue

  set bare 0
  foreach iterm [$net getITerms] {
    if {[is_port_repeater [$iterm getInst]]} {
      [$iterm getInst] setDoNotTouch 1
      incr kept
    } else {
      set bare 1
    }
  }
  if {!$bare} continue

  # The buffer takes the port's side of the net, and the net keeps the logic.
  # The port's side keeps the port's name: readers of the DEF take a net of
  # that name for the port, and would see the buffer loop on itself.
  set buffer [odb::dbInst_create $block $port_buffer "port_buffer_$added"]
  set port_name [$net getName]
  $net rename "port_buffer_net_$added"
  set outer [odb::dbNet_create $block $port_name]
  $bterm disconnect
  $bterm connect $outer
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $outer
  }
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr added
}
global_connect
utl::info FLW 945 "Buffered $added bare ports; $kept port buffers kept as they are."
