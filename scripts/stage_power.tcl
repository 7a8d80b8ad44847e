# Power of a layout stage on the workload, and each instance's share in sign-off's table form

source scripts/power.tcl

set stream [open $::env(POWER_INSTANCES) w]
puts $stream "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set corner [sta::cmd_scene]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  lassign [sta::instance_power $inst $corner] internal switching leakage total
  puts $stream "[get_full_name $inst]\t$master\t$internal\t$switching\t$leakage\t$total"
}
close $stream
puts "POWER instances written to $::env(POWER_INSTANCES)"
