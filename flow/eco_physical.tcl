# Release 1.0's layout and the work that the physical ECO stages share

set release_def [file rootname $release_db].def

# placement
# Liberty's fanout limit, which binds clock and scan enable nets too
set fanout_limit 8

# route
set antenna_rounds 4

# release 1.0's cells and nets
# Fill cells are left out, since every stage lays them afresh.
set def_orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}

proc read_release_layout {} {
  set ::release_cells [dict create]
  set ::release_nets [dict create]
  set stream [open $::release_def]
  set section ""
  set net ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^(COMPONENTS|NETS) \d+ ;} $line -> section]} {
      continue
    }
    if {[string match "END *" $line]} {
      set section ""
      continue
    }
    if {$section eq "COMPONENTS"} {
      if {![regexp {^\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name master status x y orient]} {
        continue
      }
      if {$master ni $::filler_cells} {
        dict set ::release_cells $name [list $master $x $y [dict get $::def_orients $orient]]
      }
    } elseif {$section eq "NETS"} {
      if {[regexp {^\s*- (\S+)(.*)$} $line -> net line]} {
        set pins {}
      } elseif {$net eq ""} {
        continue
      }
      set head [lindex [split $line +\;] 0]
      foreach {-> inst pin} [regexp -all -inline {\( (\S+) (\S+) \)} $head] {
        lappend pins "$inst $pin"
      }
      if {$head ne $line} {
        dict set ::release_nets $net [lsort $pins]
        set net ""
      }
    }
  }
  close $stream
  if {[dict size $::release_cells] == 0 || [dict size $::release_nets] == 0} {
    error "$::release_def: no cells or nets read"
  }
  puts "release 1.0: [dict size $::release_cells] cells and [dict size $::release_nets] nets in $::release_def"
}

proc is_release_cell {inst} {
  return [dict exists $::release_cells [$inst getName]]
}

proc in_release_place {inst} {
  set name [$inst getName]
  if {![dict exists $::release_cells $name]} {
    return 0
  }
  lassign [dict get $::release_cells $name] master x y orient
  return [expr {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq [list $x $y] && [$inst getOrient] eq $orient}]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN [$bterm getName]"
  }
  return [lsort $pins]
}

proc input_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc is_buffer {inst} {
  return [string match $::buffer_pattern [[$inst getMaster] getName]]
}

# scan chains
# The trace passes the buffers and delay cells that hold repair put on a chain.
proc scan_loads {net} {
  set found {}
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf_\d+|dlygate\w+)$} [[$inst getMaster] getName]]} {
      set out [$inst getFirstOutput]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend found {*}[scan_loads [$out getNet]]
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc drives_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [drives_port [[$inst findITerm X] getNet] $name]} {
      return 1
    }
  }
  return 0
}

proc scan_chains {{off_chain {}}} {
  set block [ord::get_db_block]
  set chains {}
  set chained [dict create]
  for {set k 0} {$k <= $::clk_chains} {incr k} {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set chain {}
    while {1} {
      set links {}
      set ends {}
      foreach iterm [scan_loads $net] {
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$pin eq "SCD"} {
          lappend links [$iterm getInst]
        } elseif {$master eq $::scan_out_gate && [drives_port [[[$iterm getInst] findITerm X] getNet] "scan_out\[$k\]"]} {
          lappend ends [$iterm getInst]
        }
      }
      if {[llength $links] == 1 && [llength $ends] == 0} {
        set flop [lindex $links 0]
        if {[dict exists $chained $flop]} {
          error "chain $k reaches [$flop getName], which chain [dict get $chained $flop] holds"
        }
        dict set chained $flop $k
        lappend chain $flop
        set net [[$flop findITerm Q] getNet]
      } elseif {[llength $links] == 0 && [llength $ends] == 1} {
        break
      } else {
        error "chain $k: [llength $links] scan inputs and [llength $ends] scan_out gates after [llength $chain] flops"
      }
    }
    lappend chains $chain
  }

  set scan_masters [dict values [dict create {*}$::scan_twin]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
      continue
    }
    if {$inst in $off_chain && [dict exists $chained $inst]} {
      error "[$inst getName] stands in chain [dict get $chained $inst] already"
    }
    if {$inst ni $off_chain && ![dict exists $chained $inst]} {
      error "scan flop [$inst getName] is on no chain"
    }
  }
  return $chains
}

# Sign-off's netlist reader refuses a cell that shares its name with a net.
proc check_names {stage insts} {
  set block [ord::get_db_block]
  set clashes {}
  foreach inst $insts {
    if {[$block findNet [$inst getName]] ne "NULL"} {
      lappend clashes [$inst getName]
    }
  }
  if {[llength $clashes]} {
    error "$stage: [llength $clashes] cells share their name with a net, such as [lindex $clashes 0]"
  }
}

# release cells that keep their master
# They are LOCKED around each step that places cells and get their own status
# back after it.
proc lock_release_cells {} {
  set ::held_status [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_release_cell $inst] && [[$inst getMaster] getName] eq [lindex [dict get $::release_cells [$inst getName]] 0]} {
      dict set ::held_status $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_release_cells {} {
  dict for {inst status} $::held_status {
    $inst setPlacementStatus $status
  }
  set ::held_status [dict create]
}

# changes since release 1.0
# A resized cell may move; any other release cell that moved is a fault.
proc release_changes {} {
  set block [ord::get_db_block]
  set changes [dict create added {} removed {} resized {} moved {}]
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    dict set present $name 1
    if {![dict exists $::release_cells $name]} {
      dict lappend changes added $name
      continue
    }
    lassign [dict get $::release_cells $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} {
      dict lappend changes resized $name
    }
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
      dict lappend changes moved $name
    }
  }
  foreach name [dict keys $::release_cells] {
    if {![dict exists $present $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

proc check_release_places {stage} {
  set changes [release_changes]
  set moved {}
  foreach name [dict get $changes moved] {
    if {$name ni [dict get $changes resized]} {
      lappend moved $name
    }
  }
  puts [format "%s: cells added %d, removed %d, resized %d, moved %d" $stage \
    {*}[lmap key {added removed resized moved} {llength [dict get $changes $key]}]]
  if {[llength $moved]} {
    error "$stage: release cells moved without a new size: [llength $moved], such as [lindex $moved 0]"
  }
  return $changes
}

# nets to route again
# A net whose pins are as they were but whose wires are gone counts too.
proc release_changed_nets {} {
  set block [ord::get_db_block]
  set in_place [dict create]
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set pins [net_pins $net]
    set same [expr {[dict exists $::release_nets $name] && [dict get $::release_nets $name] eq $pins}]
    foreach iterm [$net getITerms] {
      if {!$same} {
        break
      }
      set inst [$iterm getInst]
      if {![dict exists $in_place $inst]} {
        dict set in_place $inst [in_release_place $inst]
      }
      set same [dict get $in_place $inst]
    }
    if {!$same || ([$net getWire] eq "NULL" && [llength $pins] > 1)} {
      lappend changed $net
    }
  }
  return $changed
}

# detailed route and antennas
proc route_clean {stage} {
  lassign [split $::signal_layers -] bottom_layer top_layer
  set reports $::build/reports
  for {set round 1} {1} {incr round} {
    detailed_route -output_drc $reports/${stage}_router_drc.rpt -droute_end_iter $::route_iterations \
      -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    set drc [count_markers $reports/${stage}_router_drc.rpt]
    set antennas [check_antennas -report_file $reports/${stage}_antennas.rpt]
    puts "$stage: detailed route $round, $drc DRC markers, $antennas antenna violations"
    if {$antennas == 0 || $round == $::antenna_rounds} {
      return [list $antennas $round]
    }
    lock_release_cells
    repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
    unlock_release_cells
    global_connect
  }
}

# fill and rule check
proc fill_and_check {stage} {
  filler_placement $::filler_cells
  global_connect
  set report $::build/reports/${stage}_drc.rpt
  drt::check_drc -output_file $report
  return [count_markers $report]
}
