# ============================================================================
# synth.tcl : gatesyn synthesis of the imb block
# ============================================================================

set out_dir $::env(SYNTH_DIR)
set lags    $::env(LAGS)

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner, standard cells first so that they set the units, macros last
read_liberty {*}$::env(SYNTH_CELL_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
flow_source $::env(SYNTH_WIRE_RC)

# SLVT counts a fifth larger than its twins, so it goes only where a path
# needs it and stays well under its share of the cells.
set_layout_estimate -figures {leak_price 0.2}

# Cells the layout flow bars, scan and set/reset flops that the scan swap
# cannot replace, and the Q-output flop that has no scan twin
set_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    SDF*
    DFFHQx4_ASAP7*
    DFFLQ*
    DFFASRHQN*
    DHLx*
    DLLx*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top imb -parameter LAGS=$lags {*}$::env(RTL_FILES)

# Registers pair by name and polarity with the RTL for the sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n cfg_rst_n}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, so the
# clocks are taken as ideal instead of adding the tree depth to each input.
set_clock_latency 0 [all_clocks]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist $out_dir/imb_synth.v
write_register_record $out_dir/registers.tsv

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results                                            > $out_dir/results.rpt
report_cell_usage -flat                                   > $out_dir/cells.rpt
report_estimate -path_count 4                             > $out_dir/estimate.rpt
report_checks -path_count 10                              > $out_dir/paths.rpt
report_checks -slack_max 0 -path_count 100000 -format end > $out_dir/endpoints.rpt
report_check_types                                        > $out_dir/electrical.rpt
report_self_check                                         > $out_dir/self_check.rpt

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Threshold mix, flops and clock gating, counted on the mapped netlist
set cells       0
set cell_area   0.0
set macros      0
set macro_area  0.0
array set by_vt {R 0 L 0 SL 0}
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    regexp {_ASAP7_75t_([A-Z]+)$} [get_property $cell ref_name] -> vt
    incr by_vt($vt)
}

set flops 0
set gated 0
foreach pin [all_registers -clock_pins] {
    if {![string match DFF* [get_property [$pin instance] ref_name]]} continue
    incr flops
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] && [string match ICG* [get_property [$driver instance] ref_name]]} {
        incr gated
    }
}

set slvt_pct  [format %.1f [expr {100.0 * $by_vt(SL) / $cells}]]
set gated_pct [format %.1f [expr {100.0 * $gated / $flops}]]
set figures [open $out_dir/figures.txt w]
foreach {name value} [list \
        lags        $lags \
        cells       $cells \
        macros      $macros \
        cell_area   [format %.1f $cell_area] \
        macro_area  [format %.1f $macro_area] \
        cells_rvt   $by_vt(R) \
        cells_lvt   $by_vt(L) \
        cells_slvt  $by_vt(SL) \
        slvt_pct    $slvt_pct \
        flops       $flops \
        gated_flops $gated \
        gated_pct   $gated_pct \
        wns_ps      [format %.1f [worst_slack]] \
        tns_ps      [format %.1f [total_negative_slack]]] {
    puts $figures [format "%-16s %s" $name $value]
}
close $figures
