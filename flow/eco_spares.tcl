# ============================================================================
# eco_spares.tcl : metal-only ECO of release 2.1 on spare cells
# ============================================================================

# Release 2.0's routed database as make rebuilds it. Only pins are
# reconnected: no cell is added, removed, moved or resized, and the fill
# stays, so the base layers are release 2.0's.
source $::env(SCRIPTS_DIR)/load.tcl
set ::env(RESULTS_DIR) [file dirname $::env(ECO_START_ODB)]
load_design [file tail $::env(ECO_START_ODB)] [file tail $::env(ECO_START_SDC)]
set_propagated_clock [all_clocks]
set_extraction_rules_file -flow $::env(RCX_RULES)
set ::block [ord::get_db_block]

proc slacks {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 981 [format "%s: worst setup slack %.1f ps, worst hold slack %.1f ps." $label $setup $hold]
}

proc pin_list {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

proc signature {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

slacks "Start"

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

set pins_before [dict create]
foreach net [$::block getNets] {
  if {![$net isSpecial]} { dict set pins_before [$net getName] [pin_list $net] }
}
set cells_before [dict create]
foreach inst [$::block getInsts] {
  dict set cells_before [$inst getName] [signature $inst]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

global_route -start_incremental

# A taken spare gets the name of its function. Spares and their tie nets
# are dont_touch, which refuses new connections, so the flag is lifted on
# what the ECO touches and set again on the tie nets at the end.
set ::taken {}
proc take_spare {spare name} {
  set inst [$::block findInst $spare]
  if {$inst eq "NULL"} { utl::error FLW 982 "spare $spare is missing" }
  $inst setDoNotTouch 0
  $inst rename $name
  lappend ::taken $name
}

# Connect a pin to a net, which is made if it does not exist yet
set ::ties {}
proc connect_pin {name pin net_name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 983 "cell $name is missing" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { utl::error FLW 984 "cell $name has no pin $pin" }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $net_name]
  }
  set old [$iterm getNet]
  foreach tie [list $old $net] {
    if {$tie ne "NULL" && [$tie isDoNotTouch]} {
      $tie setDoNotTouch 0
      lappend ::ties $tie
    }
  }
  $iterm disconnect
  $iterm connect $net
}

# Write side, cfg_clk: a write of 1 to STATUS bit 3 out of reset. The clear
# must reach core_clk registers within one core_clk period, so it is built
# from the registers' outputs next to them rather than from the register
# file's slower write decode: write_now and wstrb[0] with address bits 3:2
# at the top edge, address bits 16:4 and the data bit near the register
# file.
take_spare spare_c24_nand0 eco_held_write_nand
connect_pin eco_held_write_nand A _040006_
connect_pin eco_held_write_nand B _036850_
connect_pin eco_held_write_nand Y eco_held_write_n

take_spare spare_c24_ao0 eco_held_low_or
connect_pin eco_held_low_or A1 _018540_
connect_pin eco_held_low_or A2 spare_c24_hi
connect_pin eco_held_low_or B net1610
connect_pin eco_held_low_or Y eco_held_low_n

# The cluster's one cell of double drive takes the long wire down to the
# core registers.
take_spare spare_c24_oa0 eco_held_write_low_or
connect_pin eco_held_write_low_or A1 eco_held_write_n
connect_pin eco_held_write_low_or A2 eco_held_low_n
connect_pin eco_held_write_low_or B spare_c24_hi
connect_pin eco_held_write_low_or Y eco_held_write_low_n

take_spare spare_c21_nand0 eco_held_high_nand
connect_pin eco_held_high_nand A _040000_
connect_pin eco_held_high_nand B _040011_
connect_pin eco_held_high_nand Y eco_held_high_n

take_spare spare_c21_ao0 eco_held_data_or
connect_pin eco_held_data_or A1 _002903_
connect_pin eco_held_data_or A2 spare_c21_hi
connect_pin eco_held_data_or B _020968_
connect_pin eco_held_data_or Y eco_held_data_n

take_spare spare_c21_oa0 eco_held_high_data_or
connect_pin eco_held_high_data_or A1 eco_held_high_n
connect_pin eco_held_high_data_or A2 eco_held_data_n
connect_pin eco_held_high_data_or B spare_c21_hi
connect_pin eco_held_high_data_or Y eco_held_high_data_n

take_spare spare_c17_nor0 eco_held_clear_nor
connect_pin eco_held_clear_nor A eco_held_write_low_n
connect_pin eco_held_clear_nor B eco_held_high_data_n
connect_pin eco_held_clear_nor Y eco_held_clear

# The clear spans two core_clk cycles and acts in the first
take_spare spare_c17_flop0 {u_ingress.held_clear_seen$_SDFF_PP0_}
connect_pin {u_ingress.held_clear_seen$_SDFF_PP0_} D eco_held_clear
connect_pin {u_ingress.held_clear_seen$_SDFF_PP0_} CLK clknet_leaf_57_core_clk
connect_pin {u_ingress.held_clear_seen$_SDFF_PP0_} QN eco_held_clear_seen_n

take_spare spare_c79_nand0 eco_held_keep_nand
connect_pin eco_held_keep_nand A eco_held_clear
connect_pin eco_held_keep_nand B eco_held_clear_seen_n
connect_pin eco_held_keep_nand Y eco_held_keep

# Flag, core_clk: a beat held back in an open slot sets it (tvalid, not
# tready, slot open), the clear or a core reset clears it, and a set wins.
# The core reset is taken into both terms ahead of the last gate, which
# leaves the clear two gates to the flop. tvalid passes two inverters for
# hold at the fast corner, since its input delay counts from the mean clock
# arrival.
take_spare spare_c79_inv0 eco_held_valid_inv
connect_pin eco_held_valid_inv A net19180
connect_pin eco_held_valid_inv Y eco_held_valid_n

take_spare spare_c79_inv1 eco_held_valid_buf
connect_pin eco_held_valid_buf A eco_held_valid_n
connect_pin eco_held_valid_buf Y eco_held_valid

take_spare spare_c79_oa0 eco_held_closed_or
connect_pin eco_held_closed_or A1 net19184
connect_pin eco_held_closed_or A2 net14309
connect_pin eco_held_closed_or B spare_c79_hi
connect_pin eco_held_closed_or Y eco_held_closed

take_spare spare_c79_nor0 eco_held_beat_nor
connect_pin eco_held_beat_nor A net778
connect_pin eco_held_beat_nor B eco_held_closed
connect_pin eco_held_beat_nor Y eco_held_beat

take_spare spare_c79_aoi0 eco_held_kept_nor
connect_pin eco_held_kept_nor A1 eco_held_n
connect_pin eco_held_kept_nor A2 spare_c79_hi
connect_pin eco_held_kept_nor B net14309
connect_pin eco_held_kept_nor Y eco_held_kept

take_spare spare_c79_mux0 eco_held_next_ao
connect_pin eco_held_next_ao A1 eco_held_valid
connect_pin eco_held_next_ao A2 eco_held_beat
connect_pin eco_held_next_ao B1 eco_held_kept
connect_pin eco_held_next_ao B2 eco_held_keep
connect_pin eco_held_next_ao Y eco_held_next

take_spare spare_c79_flop0 {u_ingress.sample_held$_SDFF_PP0_}
connect_pin {u_ingress.sample_held$_SDFF_PP0_} D eco_held_next
connect_pin {u_ingress.sample_held$_SDFF_PP0_} CLK clknet_leaf_61_core_clk
connect_pin {u_ingress.sample_held$_SDFF_PP0_} QN eco_held_n

# Read side, cfg_clk: STATUS bit 3 reads the flag
take_spare spare_c27_nor0 eco_status_held_nor
connect_pin eco_status_held_nor A _055764_
connect_pin eco_status_held_nor B eco_held_n
connect_pin eco_status_held_nor Y eco_status_held

take_spare spare_c27_ao0 eco_read_bit3_ao
connect_pin eco_read_bit3_ao A1 eco_status_held
connect_pin eco_read_bit3_ao A2 net9629
connect_pin eco_read_bit3_ao B _077492_
connect_pin eco_read_bit3_ao Y eco_read_bit3
connect_pin hold22869 A eco_read_bit3

# ID bit 0 falls: the term that gives STATUS its slot_active and ID its 1
# now takes STATUS alone, which its other input leaves at 0
take_spare spare_c27_aoi0 eco_status_nor
connect_pin eco_status_nor A1 _055763_
connect_pin eco_status_nor A2 spare_c27_hi
connect_pin eco_status_nor B _000246_
connect_pin eco_status_nor Y eco_status
connect_pin _126319_ B eco_status

# ID bit 1 rises: word 0 out of reset
take_spare spare_c32_nor0 eco_id_nor
connect_pin eco_id_nor A _055763_
connect_pin eco_id_nor B net6425
connect_pin eco_id_nor Y eco_id_low

take_spare spare_c44_ao0 eco_read_bit1_ao
connect_pin eco_read_bit1_ao A1 eco_id_low
connect_pin eco_read_bit1_ao A2 _000246_
connect_pin eco_read_bit1_ao B _079913_
connect_pin eco_read_bit1_ao Y eco_read_bit1
connect_pin {u_regs.s_axil_rdata[1]$_SDFF_PP0_} D eco_read_bit1

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Each flop joins the shortest core_clk chain next to it, ahead of the
# given flop, and takes that flop's scan enable. A spare buffer, where
# given, delays its scan input for hold in shift mode.
proc join_chain {flop next {buffer ""}} {
  set next_inst [$::block findInst $next]
  set scan_in [[$next_inst findITerm SI] getNet]
  set enable [[$next_inst findITerm SE] getNet]
  if {$buffer ne ""} {
    connect_pin $buffer A [$scan_in getName]
    connect_pin $buffer Y ${buffer}_out
    connect_pin $flop SI ${buffer}_out
  } else {
    connect_pin $flop SI [$scan_in getName]
  }
  connect_pin $flop SE [$enable getName]
  connect_pin $next SI [[[[$::block findInst $flop] findITerm QN] getNet] getName]
}
take_spare spare_c79_buf0 eco_held_scan_buf
join_chain {u_ingress.sample_held$_SDFF_PP0_} {u_energy.select_snapshot[0][22]$_DFF_P_} eco_held_scan_buf
join_chain {u_ingress.held_clear_seen$_SDFF_PP0_} {u_ingress.g_group[5].feed_sum[3]$_DFF_P_}

foreach net $::ties {
  $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Checks of the edit
# ----------------------------------------------------------------------------

# Every cell in its place and master, renamed spares aside
set renamed 0
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact $::taken $name] >= 0} { incr renamed; continue }
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [signature $inst]} {
    utl::error FLW 985 "cell $name changed"
  }
}
if {[llength [$::block getInsts]] != [dict size $cells_before]} {
  utl::error FLW 986 "the cell count changed"
}

# Nets whose pins changed, new nets and empty ones
set touched {}
foreach net [$::block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [pin_list $net]} {
    lappend touched $net
  }
}
foreach net $touched {
  if {[llength [$net getITerms]] < 2} {
    utl::error FLW 987 "net [$net getName] is left with [llength [$net getITerms]] pins"
  }
}
utl::info FLW 988 "[llength $::taken] spares taken, [llength $touched] nets touched."

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# A net that only gained pins keeps its wire, which the router extends:
# rerouted whole, the long input wire of s_axis_tvalid cost its paths 4 ps.
# A net that lost a pin is routed again.
set kept 0
foreach net $touched {
  set route [$net getWire]
  if {$route eq "NULL"} continue
  set name [$net getName]
  set before [expr {[dict exists $pins_before $name] ? [dict get $pins_before $name] : {}}]
  set grown 1
  foreach pin $before {
    if {[lsearch -exact [pin_list $net] $pin] < 0} { set grown 0 }
  }
  if {$grown && [llength $before] > 0} {
    incr kept
  } else {
    odb::dbWire_destroy $route
  }
}
utl::info FLW 989 "$kept nets keep their wires and gain pins."
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_spares_drc.rpt -verbose 1
slacks "ECO"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# The final report and the GDS merge take this as their filled database.
set results $::env(ECO_RESULTS_DIR)
file mkdir $results
set touched_names [lsort [lmap net $touched { $net getName }]]
set file [open $results/eco_nets.txt w]
puts $file [join $touched_names "\n"]
close $file
orfs_write_db $results/6_1_fill.odb
orfs_write_sdc $results/6_1_fill.sdc
file copy -force $results/6_1_fill.sdc $results/5_route.sdc
