# ECO netlist: the changed cones of the new netlist in the routed release database
#
# New cells stay unplaced and the nets they touch keep their old wires, for
# the placement and routing stages that follow.

source flow/eco_settings.tcl
read_views
read_db $release_db
read_timing

set db [ord::get_db]
set block [ord::get_db_block]
set reports $build/reports
set twins [dict create {*}$scan_twin]
set scan_masters [dict values $twins]
set stream [open $approved_file]
set approved [split [string trim [read $stream]] \n]
close $stream

# The database's own names hold brackets escaped, as read_verilog stores them.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the database"
  }
  return $net
}

proc is_passive {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE_ANTENNACELL CORE_SPACER}}]
}

proc drives_something {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![is_passive [$load getInst]]} {
        return 1
      }
    }
  }
  return 0
}

proc has_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

# release cells
set release_cells 0
set dead_before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  incr release_cells
  if {![[$inst getMaster] isBlock] && [has_output $inst] && ![drives_something $inst]} {
    dict set dead_before [$inst getName] 1
  }
}
puts "release: $release_cells cells, [dict size $dead_before] of them driving nothing"

# cone comparison and patch
# The helper reads the database through its netlist.
write_verilog -remove_cells $filler_cells $build/release.v
run_cone_helper patch --release $release_netlist --new $eco_netlist --database $build/release.v \
  --approved $approved_file --hold-pattern $hold_pattern \
  --patch $build/netlist_patch.tsv --report $reports/netlist_cones.rpt

set stream [open $build/netlist_patch.tsv]
set records [split [string trimright [read $stream] \n] \n]
close $stream

set touched [dict create]
set added [dict create]
set removed_registers {}

proc touch {net} {
  dict set ::touched [$net getName] 1
}

proc add_cell {name master pins} {
  if {$master ni $::approved} {
    error "$master of $name is not an approved cell"
  }
  set inst [odb::dbInst_create $::block [$::db findMaster $master] [db_name $name]]
  if {$inst eq "NULL"} {
    error "cannot create $name ($master)"
  }
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master has no pin $pin"
    }
    set net [find_net $net_name]
    $iterm connect $net
    touch $net
  }
  dict incr ::added $master
  return $inst
}

foreach record $records {
  set fields [split $record \t]
  set fields [lassign $fields kind]
  switch $kind {
    net {
      set name [lindex $fields 0]
      if {[odb::dbNet_create $block [db_name $name]] eq "NULL"} {
        error "cannot create net $name"
      }
    }
    cell {
      add_cell {*}[lrange $fields 0 1] [lrange $fields 2 end]
    }
    register {
      lassign $fields name master
      if {![dict exists $twins $master]} {
        error "new register $name: $master has no scan twin"
      }
      add_cell $name [dict get $twins $master] [lrange $fields 2 end]
    }
    connect {
      lassign $fields name pin net_name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "no instance $name in the database"
      }
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
      }
      set net [find_net $net_name]
      $iterm connect $net
      touch $net
    }
    port {
      lassign $fields name net_name
      set bterm [$block findBTerm $name]
      touch [$bterm getNet]
      $bterm disconnect
      set net [find_net $net_name]
      $bterm connect $net
      touch $net
    }
    remove {
      lappend removed_registers [db_name [lindex $fields 0]]
    }
    default {
      error "unknown patch record: $record"
    }
  }
}

# new scan flops
# Until the chains are stitched again, every new flop takes its scan input
# from one tie cell. The patch gave each the scan enable of a register on
# its clock.
set scan_tie ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters || [[$inst findITerm SCD] getNet] ne "NULL"} {
    continue
  }
  if {$scan_tie eq ""} {
    set scan_tie [odb::dbNet_create $block eco_scan_tie_out]
    add_cell eco_scan_tie [lindex $scan_tie_cell 0] [list [lindex $scan_tie_cell 1] eco_scan_tie_out]
  }
  [$inst findITerm SCD] connect $scan_tie
  touch $scan_tie
}

# sweep
# Every cell that drives nothing any more goes, repeatedly, and with it the
# nets left without pins. Registers go only when the new netlist lacks them,
# and cells that already drove nothing in the release stay.
set swept [dict create]
set destroyed_nets {}

proc sweep {} {
  set work [lmap inst [$::block getInsts] {$inst getName}]
  while {[llength $work]} {
    set next {}
    foreach name $work {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isFiller] || [dict exists $::dead_before $name] || ![has_output $inst]} {
        continue
      }
      if {[$master getName] in $::scan_masters && $name ni $::removed_registers} {
        continue
      }
      if {[drives_something $inst]} {
        continue
      }
      set nets {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        lappend nets $net
        if {[$iterm isOutputSignal]} {
          foreach load [$net getITerms] {
            if {[is_passive [$load getInst]]} {
              dict set ::swept [[$load getInst] getName] [[$load getInst] getMaster]
              odb::dbInst_destroy [$load getInst]
            }
          }
        }
      }
      dict set ::swept $name $master
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          lappend ::destroyed_nets [$net getName]
          dict unset ::touched [$net getName]
          odb::dbNet_destroy $net
          continue
        }
        touch $net
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend next [[$iterm getInst] getName]
          }
        }
      }
    }
    set work [lsort -unique $next]
  }
}

# Registers that the new netlist lacks let go of their inputs, so that their
# cones die with them, and leave their scan chains: the next stage takes
# this one's scan input. Any other load left after the sweep is a fault.
set scan_inputs [dict create]
foreach name $removed_registers {
  set inst [$block findInst $name]
  dict set scan_inputs $name [[$inst findITerm SCD] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      $iterm disconnect
    }
  }
}

sweep

dict for {name scan_in} $scan_inputs {
  set inst [$block findInst $name]
  foreach load [[[$inst findITerm Q] getNet] getITerms] {
    if {[$load getInst] eq $inst} {
      continue
    }
    set pin [[$load getMTerm] getName]
    if {$pin ne "SCD" && ![string match scan_out_gate_* [[$load getInst] getName]]} {
      error "removed register $name still drives [[$load getInst] getName]/$pin"
    }
    $load disconnect
    $load connect $scan_in
    touch $scan_in
  }
}
if {[llength $removed_registers]} {
  sweep
}
foreach name $removed_registers {
  if {[$block findInst $name] ne "NULL"} {
    error "removed register $name is still in the database"
  }
}

global_connect
check_layout netlist 0
save_stage netlist
write_verilog -remove_cells $filler_cells $build/netlist.v

# report
set added_total [tcl::mathop::+ 0 {*}[dict values $added]]
set goal [expr {int($eco_cell_goal * $release_cells)}]
set removed_masters [dict create]
dict for {name master} $swept {
  dict incr removed_masters [$master getName]
}
set stream [open $reports/netlist.rpt w]
puts $stream "ECO netlist patch of $release_db from $eco_netlist\n"
puts $stream "changed registers and endpoints (new netlist against $release_netlist)"
set cones [open $reports/netlist_cones.rpt]
puts -nonewline $stream [read $cones]
close $cones
puts $stream "\ncells added: $added_total, goal at most $goal ([expr {100 * $eco_cell_goal}] % of the release's $release_cells cells): [expr {$added_total <= $goal ? "met" : "missed"}]"
dict for {master count} [lsort -stride 2 -index 0 $added] {
  puts $stream [format "  %-24s %5d" $master $count]
}
puts $stream "\ncells removed: [dict size $swept] (registers without a counterpart: [llength $removed_registers])"
dict for {master count} [lsort -stride 2 -index 0 $removed_masters] {
  puts $stream [format "  %-24s %5d" $master $count]
}
puts $stream "\ncells swept, by name"
dict for {name master} [lsort -stride 2 -index 0 $swept] {
  puts $stream "  $name [$master getName]"
}
puts $stream "\nnets touched: [dict size $touched] kept or created, [llength $destroyed_nets] removed"
foreach name [lsort [dict keys $touched]] {
  puts $stream "  $name"
}
foreach name [lsort $destroyed_nets] {
  puts $stream "  $name (removed)"
}
close $stream
puts "netlist: $added_total cells added (goal $goal), [dict size $swept] removed, [dict size $touched] nets touched"

# The patched database must equal the new netlist at every endpoint, and
# name no cell as a net.
run_cone_helper check --new $eco_netlist --database $build/netlist.v \
  {*}[concat {*}[lmap port $eco_ignored_ports {list --ignore-port $port}]]
