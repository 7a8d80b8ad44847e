# Metal-only ECO: final database, netlist and parasitics, and timing through
# the patched nets

source flow/settings.tcl

set build build/metal/layout
if {[info exists ::env(METAL_LAYOUT_DIR)]} {
  set build $::env(METAL_LAYOUT_DIR)
}
set reports $build/reports
file mkdir $reports $build/logs

read_views $corners
read_db $build/route.odb
set ::clock_tree_built 1
read_timing

save_stage final
write_verilog -remove_cells $filler_cells $build/final.v

read_routed_parasitics final
report_stage_timing final

# paths through the patched nets
# Tie nets carry no path, so only nets that a path passes get a row.
set stream [open $reports/metal_patched_nets.txt]
set names [lsearch -all -inline -not [split [read $stream] \n] {}]
close $stream
set nets [get_nets -quiet $names]
if {[llength $nets] != [llength $names]} {
  error "of [llength $names] patched nets only [llength $nets] are in the design"
}

set stream [open $reports/metal_final_nets.rpt w]
puts $stream [format "%-40s %-18s %12s %12s" net corner "setup slack" "hold slack"]
set timed 0
foreach net $nets {
  foreach corner $corners {
    set slacks {}
    foreach delay {max min} {
      set ends [find_timing_paths -through $net -path_delay $delay -scenes $corner]
      lappend slacks [expr {[llength $ends] ? [format %.3f [get_property [lindex $ends 0] slack]] : "-"}]
    }
    if {$slacks ne {- -}} {
      puts $stream [format "%-40s %-18s %12s %12s" [get_full_name $net] $corner {*}$slacks]
      incr timed
    }
  }
}
close $stream
if {$timed == 0} {
  puts "no timed path passes a patched net"
}

foreach corner $corners {
  report_checks -through $nets -path_delay max -scenes $corner -fields {slew cap fanout} -digits 3 \
    > $reports/metal_final_setup_$corner.rpt
  report_checks -through $nets -path_delay min -scenes $corner -fields {slew cap fanout} -digits 3 \
    > $reports/metal_final_hold_$corner.rpt
}

set stream [open $reports/metal_final_nets.rpt]
puts -nonewline [read $stream]
close $stream
