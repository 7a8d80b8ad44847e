# ECO placement: the new cells among release 1.0's fixed ones, then each new
# flop on its clock tree's nearest leaf and in the nearest scan chain

source flow/eco_settings.tcl
source flow/eco_physical.tcl
read_views
read_db $build/netlist.odb
set ::clock_tree_built 1
read_timing

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set scan_masters [dict values [dict create {*}$scan_twin]]
read_release_layout
remove_fillers

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# new cells
set new_cells {}
set new_flops {}
foreach inst [$block getInsts] {
  if {[is_release_cell $inst]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_twin $master]} {
    error "new flop [$inst getName] is a $master, not a scan flop"
  }
  lappend new_cells $inst
  if {$master in $scan_masters} {
    lappend new_flops $inst
  }
}
puts "new cells: [llength $new_cells], of which [llength $new_flops] scan flops"
if {[llength $new_cells] == 0} {
  error "$build/netlist.odb has no cell that release 1.0 lacks"
}
check_names eco_place $new_cells

# clock branches
# A branch starts at a clock gate or at the clock port.
proc branch_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set inst [driver $net]
    if {$inst eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    if {[[$inst getMaster] getName] eq $::clock_gate_master} {
      return $net
    }
    if {![is_buffer $inst]} {
      error "clock net [$net getName] is driven by [$inst getName], neither a buffer nor a clock gate"
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set inst [driver $net]
    set pin [expr {[[$inst getMaster] getName] eq $::clock_gate_master ? "CLK" : "A"}]
    set net [[$inst findITerm $pin] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set flop_root [dict create]
foreach flop $new_flops {
  set clock_net [[$flop findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "new flop [$flop getName] has no clock"
  }
  dict set flop_root $flop [branch_root $clock_net]
}

# release chains
set chains [scan_chains $new_flops]
set lengths [lmap chain $chains {llength $chain}]

# The provisional clock and scan pins would draw the new flops to the clock
# gates and the scan ports, so they come off before placement.
set scan_inputs {}
foreach flop $new_flops {
  set net [[$flop findITerm SCD] getNet]
  if {$net ne "NULL" && $net ni $scan_inputs} {
    lappend scan_inputs $net
  }
  foreach pin {CLK SCD SCE} {
    [$flop findITerm $pin] disconnect
  }
}

# The netlist stage's scan tie cell drives nothing now, and goes with its net.
foreach net $scan_inputs {
  if {[llength [input_loads $net]] || [llength [$net getBTerms]]} {
    continue
  }
  set inst [driver $net]
  if {$inst ne "NULL" && ![is_release_cell $inst]} {
    puts "provisional scan input [$inst getName] removed"
    set new_cells [lsearch -all -inline -not -exact $new_cells $inst]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# placement of the new cells
foreach inst $new_cells {
  $inst setPlacementStatus UNPLACED
}
lock_release_cells
global_placement -incremental
detailed_placement
unlock_release_cells

# clock leaves
# A leaf at the fanout limit takes no new flop, so that the tree keeps its
# buffers and places. The nearest leaf with room may lie far off.
proc leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set leaf 0
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend queue [[$inst findITerm X] getNet]
      } elseif {[[$inst getMaster] getName] in $::scan_masters} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc nearest_net {iterm nets room} {
  lassign [$iterm getAvgXY] found x y
  set best NULL
  set best_distance {}
  foreach net $nets {
    if {[llength [input_loads $net]] >= $room} {
      continue
    }
    foreach other [$net getITerms] {
      lassign [$other getAvgXY] found other_x other_y
      set gap [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best_distance eq "" || $gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
    }
  }
  if {$best eq "NULL"} {
    error "no net with room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [list $best [expr {$best_distance / double($::dbu)}]]
}

set leaves [dict create]
set report [open $build/reports/eco_place_clock.rpt w]
puts $report [format "%-60s %-24s %-24s %8s" flop branch leaf "um away"]
foreach flop $new_flops {
  set root [dict get $flop_root $flop]
  if {![dict exists $leaves $root]} {
    dict set leaves $root [leaf_nets $root]
  }
  set clock [$flop findITerm CLK]
  lassign [nearest_net $clock [dict get $leaves $root] $fanout_limit] leaf gap
  $clock connect $leaf
  puts $report [format "%-60s %-24s %-24s %8.1f" [$flop getName] [$root getName] [$leaf getName] $gap]
}
close $report

# scan chains and enables
set enable_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters && [is_release_cell $inst]} {
    set net [[$inst findITerm SCE] getNet]
    if {$net ni $enable_nets} {
      lappend enable_nets $net
    }
  }
}

# insertion where the least wire is added
set report [open $build/reports/eco_place_scan.rpt w]
set added [lrepeat [llength $chains] 0]
foreach flop $new_flops {
  set port [clock_port [dict get $flop_root $flop]]
  set place [centre $flop]
  set best {}
  for {set k 0} {$k < [llength $chains]} {incr k} {
    set chain_clock [expr {$k < $clk_chains ? "clk" : "reg_clk"}]
    if {$chain_clock ne $port} {
      continue
    }
    set chain [lindex $chains $k]
    for {set i 1} {$i < [llength $chain]} {incr i} {
      set before [centre [lindex $chain [expr {$i - 1}]]]
      set after [centre [lindex $chain $i]]
      set cost [expr {[distance $before $place] + [distance $place $after] - [distance $before $after]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $k $i]
      }
    }
  }
  if {$best eq ""} {
    error "no scan chain on $port for [$flop getName]"
  }
  lassign $best cost k i
  set chain [lindex $chains $k]
  set previous [lindex $chain [expr {$i - 1}]]
  set next [lindex $chain $i]

  set next_scan [$next findITerm SCD]
  set link [$next_scan getNet]
  $next_scan disconnect
  [$flop findITerm SCD] connect $link
  set q [$flop findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "[$flop getName].scan_q"]
  }
  $next_scan connect [$q getNet]
  lset chains $k [linsert $chain $i $flop]
  lset added $k [expr {[lindex $added $k] + 1}]

  set enable [$flop findITerm SCE]
  lassign [nearest_net $enable $enable_nets $fanout_limit] enable_net gap
  $enable connect $enable_net
  puts $report [format "%-60s chain %d between %s and %s, %.1f um more wire, scan enable %s" \
    [$flop getName] $k [$previous getName] [$next getName] [expr {$cost / double($dbu)}] [$enable_net getName]]
}

# chains traced again
set chains [scan_chains]
puts $report ""
for {set k 0} {$k < [llength $chains]} {incr k} {
  set length [llength [lindex $chains $k]]
  if {$length != [lindex $lengths $k] + [lindex $added $k]} {
    error "chain $k has $length flops, not [lindex $lengths $k] and [lindex $added $k] new"
  }
  if {[lindex $added $k]} {
    set line "chain $k grew from [lindex $lengths $k] to $length flops"
    puts $report $line
    puts $line
  }
}
close $report
global_connect

check_layout eco_place 1
check_release_places eco_place
save_stage place
