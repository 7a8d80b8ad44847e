# ECO route: the nets that the new cells, clock leaves and scan links changed
# are routed again around release 1.0's wires, then antennas and fill

source flow/eco_settings.tcl
source flow/eco_physical.tcl
read_views $corners
read_db $build/place.odb
set ::clock_tree_built 1
read_timing

set block [ord::get_db_block]
set reports $build/reports
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
read_release_layout

# global route
global_route -start_incremental
set changed [release_changed_nets]
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets routed again: [llength $changed]"
file delete $reports/eco_route_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/eco_route_congestion.rpt
set overflow [count_markers $reports/eco_route_congestion.rpt 1]
if {$overflow} {
  error "eco_route: $overflow gcells over capacity, listed in $reports/eco_route_congestion.rpt"
}

# detailed route, antennas and fill
lassign [route_clean eco_route] antennas rounds
set drc [fill_and_check eco_route]
set opens [check_wiring]

check_layout eco_route 1
check_release_places eco_route
save_stage route

set stream [open $reports/eco_route.rpt w]
puts $stream "nets routed again: [llength $changed]"
puts $stream "detailed routes: $rounds"
puts $stream "DRC markers after fill: $drc"
puts $stream "antenna violations: $antennas"
puts $stream "wiring faults: $opens"
close $stream
puts "eco_route: [llength $changed] nets routed again in $rounds detailed routes, $drc DRC markers, $antennas antenna violations, $opens wiring faults"
if {$drc || $antennas || $opens} {
  error "eco_route: $drc DRC markers, $antennas antenna violations and $opens wiring faults left"
}
