# Power at the typical corner from the switching activity of a netlist run

source scripts/read_layout.tcl

set def $::env(POWER_DEF)
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set saif $::env(POWER_SAIF)

if {[catch {read_layout typ $def $spef} parasitics]} {
  puts "POWER cannot run: $parasitics"
  exit 1
}

# activity
# The simulator writes each net once, at the top of the design, under the
# design's net names. read_saif takes only pins, so it would annotate the
# ports alone; every pin of each net is given the net's activity instead.
set by_name [dict create]
foreach net [get_nets *] {
  dict set by_name [string map {\\ {}} [get_full_name $net]] $net
}
set clock_ports [get_ports {clk reg_clk}]
set scope [split $::env(POWER_SCOPE) .]
set stream [open $saif]
set blocks {}
set duration 0
set nets 0
set unknown {}
while {[gets $stream line] >= 0} {
  if {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
    continue
  }
  if {[regexp {^\(TIMESCALE (.*)\)} $line -> timescale]} {
    continue
  }
  if {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
    lappend blocks $name
    continue
  }
  if {$line eq "(NET"} {
    lappend blocks NET
    continue
  }
  if {$line eq ")"} {
    set blocks [lrange $blocks 0 end-1]
    continue
  }
  if {$blocks ne [list {*}$scope NET] ||
      ![regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name low high unknown_time toggles]} {
    continue
  }
  if {![info exists timescale] || $timescale ne "1 ps" || $duration <= 0} {
    puts "POWER cannot run: $saif gives no duration in ps ahead of its nets"
    exit 1
  }
  set key [string map {\\ {}} $name]
  if {![dict exists $by_name $key]} {
    lappend unknown $key
    continue
  }
  set net [dict get $by_name $key]
  set density [expr {$toggles / ($duration * 1e-3)}]
  set duty [expr {$low + $high > 0 ? double($high) / ($low + $high) : 0.0}]
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins]} {
    set_power_activity -pins $pins -density $density -duty $duty
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
    if {$port ni $clock_ports} {
      set_power_activity -input_ports $port -density $density -duty $duty
    }
  }
  incr nets
}
close $stream

set signal_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    incr signal_nets
  }
}
puts "POWER nets $nets of $signal_nets from the simulation, [llength $unknown] names unknown [lrange $unknown 0 2]"
puts "POWER window_ns [expr {$duration * 1e-3}]"
puts "POWER wires $parasitics"
report_activity_annotation
report_power -digits 5
