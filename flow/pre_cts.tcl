# ============================================================================
# pre_cts.tcl : clock wires and SRAM clock pins before the tree
# ============================================================================

# Wire estimates
# The platform estimates clock wires at about 51 ohm/um, but the tree runs on
# M5 and above, where a wire has 19. The extraction rules, read after it,
# refine every estimate to what extraction will find: with the platform's
# values alone, a tree balanced to 35 ps came out of routing at 117 ps.
set_wire_rc -clock -layer M5
set_extraction_rules_file -flow $::env(RCX_RULES)

# SRAM clock pins off the tree
# Left on the net, the tree builder gives the 17 macros a tree of their own,
# which arrives far from the registers around them. The pins are taken off
# here and hung on the register tree by post_cts.tcl.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
utl::info FLW 940 "Took [llength $::sram_clock_pins] SRAM clock pins off the clock nets."
