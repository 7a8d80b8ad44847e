# Port buffers, design repair and detailed placement, then timing at the slow corner

source flow/settings.tcl
read_views
read_db $build/scan_stitch.odb
read_timing
read_dont_use

set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $placement_adjustment

# repair
# Ports under case analysis get neither a port buffer nor fanout repair, so
# test_mode, with 15 loads, is released for these steps.
unset_case_analysis [get_ports test_mode]
buffer_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]

# legalize
detailed_placement
optimize_mirroring
global_connect

check_layout detail_place 1

save_stage detail_place
write_verilog $build/detail_place.v

# timing at the slow corner, ideal clocks, estimated wires
# The first view is the flow's, with scan_en free. The second holds it at 0,
# as the functional mode does, and gives the functional paths.
estimate_parasitics -placement
set reports $build/reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/placed_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_limits.rpt
set summary $reports/placed_timing.rpt
foreach view {free held} {
  if {$view eq "held"} {
    set_case_analysis 0 [get_ports scan_en]
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/placed_setup_func.rpt
  }
  set stream [open $summary [expr {$view eq "free" ? "w" : "a"}]]
  puts $stream "\nslow_1p08V_125C, ideal clocks, wires estimated from placement, scan_en $view"
  close $stream
  report_worst_slack -max -digits 3 >> $summary
  report_wns -digits 3 >> $summary
  report_tns -digits 3 >> $summary
  report_wns -min -digits 3 >> $summary
  report_checks -path_delay max -group_path_count 1 -format end >> $summary
}

# congestion
# A trial global route, which is not saved. Its report lists only gcells over
# the adjusted capacity, so an absent file means none.
file delete $reports/placed_congestion.rpt
global_route -congestion_report_file $reports/placed_congestion.rpt -allow_congestion
