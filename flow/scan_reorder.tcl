# ============================================================================
# scan_reorder.tcl : scan chains reordered by clock leaf
# ============================================================================

# The chains were stitched by location before the tree existed, so most
# neighbours in a chain hang on different leaf nets, and each such step is a
# short path across the tree's skew that needs hold buffers. Each chain keeps
# its flops and its lockup latch; between them, the flops of one leaf net
# follow each other, leaves in the order in which the chain first met them.

set block [ord::get_db_block]
set chain_count 16

# First synchronizer stages, which no chain may end on
set first_stages {}
foreach pin [get_fanout -from [get_ports {core_rst_n cfg_rst_n}] -endpoints_only] {
  lappend first_stages [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
}

proc is_repeater {master} {
  set name [$master getName]
  if {![info exists ::repeater($name)]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set ::repeater($name) [expr {$cell ne ""
      && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return $::repeater($name)
}

# Source of a scan input behind the buffers and inverter pairs that repair
# put on the net: an instance, or the port's name
proc scan_source {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set inst [$driver getInst]
    if {![is_repeater [$inst getMaster]]} {
      return $inst
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
}

# Pin through which a scan load hangs on its source's own net: the load
# itself, or the input of the repeater next to the source. Moving that pin
# keeps the buffers of the scan ports. A repeater whose output has other
# loads also serves the logic, so the walk stops below it: moving its input
# would move those loads to another flop.
proc scan_entry {load} {
  set entry $load
  set net [$load getNet]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [[$driver getInst] getMaster]]} {
      return $entry
    }
    if {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]] != 1} {
      return $entry
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set entry $iterm
        set net [$iterm getNet]
      }
    }
  }
}

proc output_net {inst} {
  foreach term {QN Q} {
    set iterm [$inst findITerm $term]
    if {$iterm ne "NULL"} { return [$iterm getNet] }
  }
}

# Scan loads (flop SI, latch D, chain outputs) by their source
set next_of [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set load [$inst findITerm SI]
  } elseif {[string match DLL* $master]} {
    set load [$inst findITerm D]
  } else {
    continue
  }
  dict set next_of [scan_source [$load getNet]] $load
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set load [$block findBTerm "scan_out\[$chain\]"]
  dict set next_of [scan_source [$load getNet]] $load
}

# ----------------------------------------------------------------------------
# Reorder each chain between its ends and latches
# ----------------------------------------------------------------------------

set moved 0
set leaf_steps 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set source "scan_in\[$chain\]"
  set segment {}
  while 1 {
    set load [dict get $next_of $source]
    set element [expr {[string match *dbBTerm* $load] ? "" : [$load getInst]}]
    if {$element ne "" && [string match SDFH* [[$element getMaster] getName]]} {
      lappend segment $element
      set source $element
      continue
    }

    # The segment ends at a latch or at the chain output. Its first flop
    # takes the net that fed the old first one, with the port's buffer.
    if {[llength $segment] >= 2} {
      set leaves {}
      foreach inst $segment {
        dict lappend leaves [[$inst findITerm CLK] getNet] $inst
      }
      set order [concat {*}[dict values $leaves]]
      if {$element eq "" && [[lindex $order end] getName] in $first_stages} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
      }
      set tail [scan_entry $load]
      set previous [[[lindex $segment 0] findITerm SI] getNet]
      foreach pin [concat [lmap inst $order { $inst findITerm SI }] [list $tail]] {
        if {[$pin getNet] ne $previous} {
          $pin disconnect
          $pin connect $previous
          incr moved
        }
        if {$pin ne $tail} { set previous [output_net [$pin getInst]] }
      }
      incr leaf_steps [expr {[dict size $leaves] - 1}]
    }
    if {$element eq ""} break
    set segment {}
    set source $element
  }
}

# Repeaters that fed scan inputs alone now drive nothing.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![is_repeater [$inst getMaster]] || [$inst isDoNotTouch]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          $iterm disconnect
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
      set found 1
    }
  }
}
utl::info FLW 951 "Reordered the scan chains by clock leaf: $moved scan inputs moved,\
  $leaf_steps steps between leaves left, $removed idle repeaters removed."
