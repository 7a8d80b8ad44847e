# Core clock insertion delay at every sink and skew among the port registers,
# at the slow corner with propagated clocks

source scripts/read_layout.tcl

set def $::env(CLOCK_DEF)
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set limit [expr {[info exists ::env(CLOCK_LIMIT_NS)] ? $::env(CLOCK_LIMIT_NS) : 2.7}]
set reports $::env(CLOCK_REPORTS)
file mkdir $reports

if {[catch {read_layout slow $def $spef} parasitics]} {
  puts "clock tree: FAIL, cannot run: $parasitics"
  exit 1
}
set_propagated_clock [all_clocks]
# The arrival queries below need a timed graph, which a read SPEF leaves unbuilt.
report_worst_slack -max
set failures {}

proc is_buffer {inst} {
  set cell [get_lib_cells -of_objects $inst]
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

proc clock_pin {inst} {
  return [get_pins -quiet [get_full_name $inst]/CLK]
}

proc port_net {port} {
  return [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
}

# The timer gives NULL for an output pin without a net.
proc driven_nets {inst} {
  set nets {}
  foreach net [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction == output"]] {
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# tree
# Walk from the clk port through buffers, inverters and clock gates. What
# else the clock reaches is a sink.
set buffers 0
set gates 0
set largest 0
set largest_net ""
set sinks {}
set nets [list [port_net clk]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] > $largest} {
      set largest [llength $loads]
      set largest_net [get_full_name $net]
    }
    foreach pin $loads {
      set inst [get_cells -of_objects $pin]
      if {[is_buffer $inst]} {
        incr buffers
      } elseif {[get_name [get_lib_cells -of_objects $inst]] eq "sg13g2_slgcp_1" &&
                [get_property $pin lib_pin_name] eq "CLK"} {
        incr gates
      } else {
        lappend sinks $pin
        continue
      }
      lappend next {*}[driven_nets $inst]
    }
  }
  set nets $next
}
puts "clk network: $buffers buffers and inverters, $gates clock gates, [llength $sinks] sinks, largest fanout $largest ($largest_net)"
# Leaves of a built tree keep within the kit's fanout limit of 8, so a net
# far above it has not been through the tree builder.
if {$buffers == 0 || $largest > 64} {
  lappend failures "no clock tree: $buffers buffers, and $largest_net drives $largest pins"
}

# insertion delay
set flops 0
set srams 0
set others {}
set worst -1e9
set worst_pin ""
set best 1e9
set over 0
set stream [open $reports/insertion.rpt w]
puts $stream "clk insertion delay at the slow corner, ns, wires $parasitics"
foreach pin $sinks {
  set master [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
  if {$master eq $::sram_master && [get_property $pin lib_pin_name] eq "A_CLK"} {
    incr srams
  } elseif {[get_property $pin is_register_clock]} {
    incr flops
  } else {
    lappend others [get_full_name $pin]
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    lappend failures "no clock arrival at [get_full_name $pin]"
    continue
  }
  puts $stream [format "%8.3f %s" $arrival [get_full_name $pin]]
  if {$arrival > $worst} {
    set worst $arrival
    set worst_pin [get_full_name $pin]
  }
  set best [expr {min($best, $arrival)}]
  if {$arrival > $limit} {
    incr over
  }
}
close $stream
if {[llength $others]} {
  puts "clk also reaches [llength $others] pins that are neither register nor SRAM clocks, such as [lindex $others 0]"
}
if {$srams != 8} {
  lappend failures "clk reaches $srams SRAM clock pins, not 8"
}
if {$flops == 0} {
  lappend failures "clk reaches no register"
} else {
  puts [format "insertion delay: %.3f to %.3f ns over %d registers and %d SRAM clock pins, latest %s" \
    $best $worst $flops $srams $worst_pin]
  if {$over} {
    lappend failures [format "%d sinks over the %.2f ns limit, up to %.3f ns at %s" $over $limit $worst $worst_pin]
  }
}

# port registers
# Registers that take an input port through port buffers, enable logic and
# the like, and registers that drive an output port through buffers.
set port_clocks {}
foreach port [get_ports {in_valid in_i* in_q*}] {
  set nets [list [port_net [get_full_name $port]]]
  set seen {}
  set found 0
  for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [get_cells -of_objects $pin]
        if {[llength [clock_pin $inst]]} {
          lappend port_clocks [clock_pin $inst]
          incr found
        } elseif {[get_full_name $inst] ni $seen} {
          lappend seen [get_full_name $inst]
          lappend next {*}[driven_nets $inst]
        }
      }
    }
    set nets $next
  }
  if {[llength $nets] || $found == 0} {
    lappend failures "[get_full_name $port] reaches no register within twelve cells"
  }
}
foreach port [get_ports out_*] {
  set net [port_net [get_full_name $port]]
  while 1 {
    set inst [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    if {![is_buffer $inst]} {
      break
    }
    set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
  }
  if {[llength [clock_pin $inst]]} {
    lappend port_clocks [clock_pin $inst]
  } else {
    lappend failures "[get_full_name $port] is not driven by a register"
  }
}
set arrivals {}
foreach pin [lsort -unique $port_clocks] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set skew [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "port registers: %d, arrivals %.3f to %.3f ns, skew %.3f ns, mean %.3f ns" \
  [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $skew $mean]

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "clock tree: FAIL, [llength $failures] failures ($def, wires $parasitics)"
  exit 1
}
puts [format "clock tree: PASS, insertion delay %.3f to %.3f ns against %.2f ns, port register skew %.3f ns (%s, wires %s)" \
  $best $worst $limit $skew $def $parasitics]
