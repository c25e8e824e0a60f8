# ============================================================================
# scan_swap.tcl : plain flip-flops to scan flip-flops
# ============================================================================

# SDFH has two more pins than DFFHQN, so the master cannot be swapped in
# place: each flop is rebuilt under its own name on its own nets. SDFH gives
# QN = !D like DFFHQN, and QN = !SI in shift, so the chains invert.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $term] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 910 "Swapped $swapped flip-flops for scan flip-flops."
