# ECO final: timing and hold repair on extracted parasitics, the changed nets
# routed again, then the final database, netlist, parasitics and report

source flow/eco_settings.tcl
source flow/eco_physical.tcl
read_views $corners
read_db $build/route.odb
set ::clock_tree_built 1
read_timing
read_dont_use

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $build/reports
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
read_release_layout

read_routed_parasitics route
report_stage_timing eco_final_before

# clock tree
# Repair may size or buffer the tree for a narrow setup miss, so its cells and
# nets are dont_touch until repair is done.
proc clock_network {} {
  set block [ord::get_db_block]
  set nets {}
  set cells {}
  set queue {}
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      lappend queue [[$block findBTerm [get_full_name $port]] getNet]
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || $net in $nets} {
      continue
    }
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && ([string match $::buffer_pattern $master] || $master eq $::clock_gate_master)} {
        lappend cells $inst
        lappend queue [[$inst getFirstOutput] getNet]
      }
    }
  }
  return [list $nets $cells]
}

lassign [clock_network] clock_nets clock_cells
set kept {}
foreach object [concat $clock_nets $clock_cells] {
  if {![$object isDoNotTouch]} {
    $object setDoNotTouch 1
    lappend kept $object
  }
}
puts "clock tree kept from repair: [llength $clock_cells] cells, [llength $clock_nets] nets"

# pins and places by net
proc net_shapes {} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# repair
remove_fillers
set before [net_shapes]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
global_route -start_incremental
repair_design -slew_margin $design_margin -cap_margin $design_margin
repair_timing -setup -setup_margin $setup_margin
remove_rebuffer_chains $rebuffer_chain_limit
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
lock_release_cells
detailed_placement
unlock_release_cells

foreach object $kept {
  $object setDoNotTouch 0
}

# nets changed by repair
set rerouted 0
dict for {name pins} [net_shapes] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "nets changed by repair: $rerouted"
global_route -end_incremental

# route, antennas and fill
lassign [route_clean eco_final] antennas rounds
set drc [fill_and_check eco_final]
set opens [check_wiring]

check_layout eco_final 1
check_names eco_final [[ord::get_db_block] getInsts]
set changes [check_release_places eco_final]
save_stage final
write_verilog -remove_cells $filler_cells $build/final.v

read_routed_parasitics final
report_stage_timing final

# report
# The hold share counts release 1.0's hold cells too, as sign-off does.
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set new_hold_cells 0
set new_hold_area 0.0
set added_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set new [expr {![is_release_cell $inst]}]
  if {$new} {
    set added_area [expr {$added_area + $area}]
  }
  if {[string match $hold_pattern [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
    if {$new} {
      set new_hold_area [expr {$new_hold_area + $area}]
      incr new_hold_cells
    }
  }
}
set repair_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]] && ![[$inst getMaster] isFiller]} {
    incr repair_cells
  }
}

# changed cells by name
set stream [open $reports/eco_final_cells.rpt w]
foreach key {added removed resized moved} {
  foreach name [dict get $changes $key] {
    if {$key eq "resized"} {
      puts $stream "$key $name [lindex [dict get $release_cells $name] 0] [[[$block findInst $name] getMaster] getName]"
    } else {
      puts $stream "$key $name"
    }
  }
}
close $stream

set stream [open $reports/eco_final.rpt w]
puts $stream "against release 1.0 ($release_def)"
foreach key {added removed resized moved} {
  puts $stream [format "  cells %-8s %6d" $key [llength [dict get $changes $key]]]
}
puts $stream [format "  area of the added cells %.0f um2" $added_area]
puts $stream "  nets with new pins or places: [llength [release_changed_nets]]"
puts $stream "repair on the routed ECO"
puts $stream "  cells added by repair: $repair_cells"
puts $stream "  nets routed again: $rerouted"
puts $stream "  detailed routes: $rounds"
puts $stream [format "hold cells: %d, %.0f um2, %.2f %% of the standard cell area (%.0f um2); %d of them, %.0f um2, added by the ECO" \
  $hold_cells $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area $new_hold_cells $new_hold_area]
puts $stream "DRC markers after fill: $drc"
puts $stream "antenna violations: $antennas"
puts $stream "wiring faults: $opens"
puts $stream [format "%-18s %12s %12s" corner "setup slack" "hold slack"]
foreach corner $corners {
  puts $stream [format "%-18s %12.3f %12.3f" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
utl::redirectStringBegin
report_clock_latency -scene [lindex $corners 0]
puts $stream "\nclock latency at [lindex $corners 0] (latest sink limit $insertion_delay_limit ns)\n[utl::redirectStringEnd]"
close $stream
set stream [open $reports/eco_final.rpt]
puts -nonewline [read $stream]
close $stream
if {$drc || $antennas || $opens} {
  error "eco_final: $drc DRC markers, $antennas antenna violations and $opens wiring faults left"
}
