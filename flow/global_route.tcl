# Global route, timing repair on the routes and antenna repair

source flow/settings.tcl
read_views $corners
read_db $build/clock_tree.odb
set ::clock_tree_built 1
read_timing
read_dont_use

set block [ord::get_db_block]
set reports $build/reports

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Metal2's reserve for cell pins applies where cells stand. The gap between the
# macro columns holds none, and the nets between the two channels overflowed it
# by a track, so there Metal2 keeps only the upper layers' reserve.
set dbu [$block getDefUnits]
set macro_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_x [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set macro_x [lsort -real -index 0 $macro_x]
set gap_x1 [lindex $macro_x 3 1]
set gap_x2 [lindex $macro_x 4 0]
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set gap_adjustment [dict get $route_layer_adjustments Metal4]
set cell_adjustment [expr {1.0 - (1.0 - [dict get $route_layer_adjustments Metal2]) / (1.0 - $gap_adjustment)}]
set_global_routing_layer_adjustment Metal2 $gap_adjustment
set_global_routing_region_adjustment [list [lindex $core_box 0] [lindex $core_box 1] $gap_x1 [lindex $core_box 3]] \
  -layer Metal2 -adjustment $cell_adjustment
set_global_routing_region_adjustment [list $gap_x2 [lindex $core_box 1] [lindex $core_box 2] [lindex $core_box 3]] \
  -layer Metal2 -adjustment $cell_adjustment
puts [format "Metal2 adjustment %.2f in the column gap %.2f to %.2f um, %.2f more beside it" \
  $gap_adjustment $gap_x1 $gap_x2 $cell_adjustment]

# The router writes the congestion report only for gcells over their
# capacity. A report or stored markers left over from an earlier route would
# be written again as this one's, so both go first.
proc route_overflow {stage args} {
  set report $::build/reports/${stage}_congestion.rpt
  file delete $report
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  global_route -congestion_report_file $report -allow_congestion {*}$args
  return [count_markers $report 1]
}

set overflow [route_overflow global_route_first]
puts "gcells over capacity after the first route: $overflow"
estimate_parasitics -global_routing
report_stage_timing global_route_first

# timing repair on the routes
# The second round mends what the first round's routes, taken afresh, move.
# Its routes are the stage's, and their overflow is the one that counts.
proc repair_on_routes {stage} {
  global_route -start_incremental
  repair_design -slew_margin $::design_margin -cap_margin $::design_margin
  repair_timing -setup -setup_margin $::route_setup_margin
  remove_rebuffer_chains $::rebuffer_chain_limit
  repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent $::hold_buffer_percent
  detailed_placement
  set overflow [route_overflow $stage -end_incremental]
  global_connect
  return $overflow
}

set overflow [repair_on_routes global_route_repaired]
puts "gcells over capacity after the first repair: $overflow"
set overflow [route_overflow global_route_rerouted]
puts "gcells over capacity, routed afresh: $overflow"
estimate_parasitics -global_routing
report_stage_timing global_route_rerouted
set overflow [repair_on_routes global_route]
puts "gcells over capacity after the second repair: $overflow"

# A few gcells left one track over (seen at the mouths of the macro channels)
# are routed afresh with more rip-up rounds before the stage is judged.
if {$overflow} {
  set overflow [route_overflow global_route -congestion_iterations $route_extra_iterations]
  puts "gcells over capacity, routed afresh with $route_extra_iterations rounds: $overflow"
}

# antennas
# Diodes go beside the gates of nets whose wires break the ratio by the
# margin, and the router updates their routes.
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
global_connect
set antennas [check_antennas -report_file $reports/global_route_antennas.rpt]
puts "antenna violations on the global routes: $antennas"

check_layout global_route 1
save_stage global_route

estimate_parasitics -global_routing
report_stage_timing global_route

# A stage whose routes overflow, or whose setup misses by more than the
# limit, is not worth a detailed route.
set setup_slack [worst_slack -max]
if {$overflow} {
  error "global route: $overflow gcells over capacity, listed in $reports/global_route_congestion.rpt"
}
if {$setup_slack < $route_setup_limit} {
  error [format "global route: setup slack %.3f ns, under the limit of %.3f ns" $setup_slack $route_setup_limit]
}
