# Scan chains stitched by location after global placement

source flow/settings.tcl
read_views
read_db $build/global_place.odb
read_timing

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set scan_masters [dict values [dict create {*}$scan_twin]]

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# The port that drives a net through buffers and pairs of inverters, which
# placement repair may put on test_mode.
proc source_port {net} {
  set inverted 0
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match {sg13g2_inv_*} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match {sg13g2_buf_*} $master]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$inverted} {
    return ""
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# A cell that drives nothing any more goes, and so do the cells that fed it alone.
proc drop_unused {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      drop_unused [[lindex [$net getITerms] 0] getInst]
    }
  }
}

# flops by clock
set domains {clk reg_clk}
set owner [dict create]
foreach clock $domains {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[lsearch $scan_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    if {[dict exists $owner $inst]} {
      error "[$inst getName] is clocked by [dict get $owner $inst] and $clock"
    }
    dict set owner $inst $clock
  }
}
set flops {clk {} reg_clk {}}
foreach inst [$block getInsts] {
  if {[lsearch $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  if {![dict exists $owner $inst]} {
    error "scan flop [$inst getName] is clocked by neither clk nor reg_clk"
  }
  dict lappend flops [dict get $owner $inst] $inst
}

# The clock gates pass the clock in test through SCE, which must come from test_mode.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set net [[$inst findITerm SCE] getNet]
  if {$net eq "NULL" || [source_port $net] ne "test_mode"} {
    error "clock gate [$inst getName] has no test enable from test_mode"
  }
}

# Every stage of a synchronizer but the last feeds the next stage alone. A
# chain never ends on one, because the gate to scan_out would be a second load.
# Such stages are named first_stage in the synchronizer wrappers; a flop whose
# Q feeds a single D pin and nothing else is taken as one too.
proc is_stage {inst} {
  if {[string match *first_stage* [$inst getName]]} {
    return 1
  }
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL" || [llength [$q getBTerms]] || [llength [$q getITerms]] != 2} {
    return 0
  }
  foreach iterm [$q getITerms] {
    if {[$iterm getInst] ne $inst} {
      return [expr {[[$iterm getMTerm] getName] eq "D"}]
    }
  }
  return 0
}

# Order by location: a serpentine over columns 30 um wide, so that each chain
# runs from the west edge, where scan_in enters, to scan_out on the east edge.
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set column [expr {int($x / 30.0)}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

proc end_on_plain_flop {chain} {
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
    if {![is_stage [lindex $chain $i]]} {
      set last [lindex $chain $i]
      return [concat [lreplace $chain $i $i] [list $last]]
    }
  }
  error "chain has only synchronizer stages"
}

# Chains 0 to 7 share the clk flops by count, in bands from south to north.
set keyed {}
foreach inst [dict get $flops clk] {
  lappend keyed [list [lindex [centre $inst] 1] $inst]
}
set by_height [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
set total [llength $by_height]
set chains {}
set start 0
for {set k 0} {$k < $clk_chains} {incr k} {
  set end [expr {($k + 1) * $total / $clk_chains}]
  lappend chains [end_on_plain_flop [serpentine [lrange $by_height $start [expr {$end - 1}]]]]
  set start $end
}
lappend chains [end_on_plain_flop [serpentine [dict get $flops reg_clk]]]

# stitch
# scan_en reaches every SCE unbuffered here. Placement repair buffers it by
# fanout, and the clock tree stage is to give it a balanced tree.
set scan_en [port_net scan_en]
set test_mode [port_net test_mode]
set gate_master [$db findMaster $scan_out_gate]
set report [open $build/reports/scan_chains.rpt w]
for {set k 0} {$k < [llength $chains]} {incr k} {
  set chain [lindex $chains $k]
  set previous [port_net "scan_in\[$k\]"]
  foreach inst $chain {
    [$inst findITerm SCE] connect $scan_en
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "[$inst getName].scan_q"]
    }
    set previous [$q getNet]
  }

  # scan_out[k] = test_mode AND Q of the last flop. The RTL ties the port low,
  # and that driver goes.
  set bterm [$block findBTerm "scan_out\[$k\]"]
  set out [$bterm getNet]
  foreach iterm [$out getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    drop_unused $driver
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$k"]
  [$gate findITerm A] connect $test_mode
  [$gate findITerm B] connect $previous
  [$gate findITerm X] connect $out
  set box [$bterm getBBox]
  $gate setLocation [expr {[$box xMin] - [$gate_master getWidth] - 2 * $dbu}] [$box yMin]
  $gate setPlacementStatus PLACED

  set clock [expr {$k < $clk_chains ? "clk" : "reg_clk"}]
  puts $report "chain $k $clock [llength $chain] flops, first [[lindex $chain 0] getName], last [[lindex $chain end] getName]"
}
close $report
global_connect

check_layout scan_stitch 0

save_stage scan_stitch
