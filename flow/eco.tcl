# ECO on the routed design: repair on extracted parasitics, route the
# changed nets, fill again and write the final database

source flow/settings.tcl
read_views $corners
read_db $build/detail_route.odb
set ::clock_tree_built 1
read_timing
read_dont_use

set block [ord::get_db_block]
set reports $build/reports
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
lassign [split $signal_layers -] bottom_layer top_layer

# Pins and places of every net's cells, to find the nets that repair changes.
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

foreach corner $corners {
  read_spef -corner $corner $build/detail_route_$corner.spef
}
report_stage_timing eco_before

# repair
remove_fillers
set before [net_shapes]
global_route -start_incremental
repair_design -slew_margin $::design_margin -cap_margin $::design_margin
repair_timing -setup -setup_margin $setup_margin
remove_rebuffer_chains $rebuffer_chain_limit
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement

# The wires of every net whose pins changed or moved go, so that the router
# draws them again from the new guides.
set changed 0
dict for {name pins} [net_shapes] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "nets changed by the ECO: $changed"
global_route -end_incremental

# route and fill
filler_placement $filler_cells
global_connect
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set drc [count_markers $reports/eco_drc.rpt]
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]

check_layout eco 1
save_stage final
write_verilog -remove_cells $filler_cells $build/final.v

read_routed_parasitics final
report_stage_timing final

# hold cells of every stage, by the repair's own names
set dbu [$block getDefUnits]
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match $hold_pattern [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}

set stream [open $reports/eco.rpt w]
puts $stream "nets changed: $changed"
puts $stream [format "hold cells in the final design: %d, %.0f um2, %.2f %% of the standard cell area (%.0f um2)" \
  $hold_cells $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
puts $stream "router DRC markers: $drc"
puts $stream "antenna violations: $antennas"
close $stream
puts "eco: $changed nets changed, $drc DRC markers, $antennas antenna violations"
if {$drc || $antennas} {
  error "eco: $drc DRC markers and $antennas antenna violations left"
}
