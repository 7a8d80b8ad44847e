# Fill cells and detailed route, then timing on extracted parasitics

source flow/settings.tcl
read_views $corners
read_db $build/global_route.odb
set ::clock_tree_built 1
read_timing

set reports $build/reports
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
lassign [split $signal_layers -] bottom_layer top_layer

# fill
# The kit's decap cells break the Metal1 spacing rule beside some cells, so
# the rows get plain fill cells only. Placed ahead of the router, they stay
# clear of its wires.
filler_placement $filler_cells
global_connect

detailed_route -output_drc $reports/detail_route_drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set drc [count_markers $reports/detail_route_drc.rpt]
set antennas [check_antennas -report_file $reports/detail_route_antennas.rpt]

check_layout detail_route 1
save_stage detail_route

read_routed_parasitics detail_route
report_stage_timing detail_route

set stream [open $reports/detail_route.rpt w]
puts $stream "router DRC markers: $drc"
puts $stream "antenna violations: $antennas"
close $stream
puts "detail_route: $drc DRC markers, $antennas antenna violations"
