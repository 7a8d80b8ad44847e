# Worst setup and hold path of each path class in the routed block, at one
# corner in its own session, or the table of every corner's worst paths

# path classes
# Each class is a set of -from, -through and -to queries on the flat
# netlist. A query that matches nothing, or a class without a path, fails.
set classes {
  input_ports {
    title "``in_*`` to the input port registers"
    from {get_ports in_*}
    to {get_pins sample_*/D}
  }
  output_ports {
    title "output registers to ``out_*``"
    from {get_pins u_output_derotator.out_*/CLK}
    to {get_ports out_*}
  }
  correlator_tree {
    title "correlator adder tree"
    from {get_pins {u_header_correlator.history_*/CLK u_header_correlator.g_node*/CLK}}
    to {get_pins u_header_correlator.g_node*/D}
  }
  estimator_cordic {
    title "estimator CORDIC"
    to {get_pins u_pilot_estimator.u_cordic_vectoring.*/D}
  }
  nco_phase {
    title "NCO phase accumulator"
    from {get_pins {u_input_derotator.phase*/CLK u_input_derotator.frequency*/CLK}}
    to {get_pins u_input_derotator.phase*/D}
  }
  sram_data {
    title "SRAM write data"
    to {get_pins u_slot_buffer.u_bank*.u_macro/A_DIN*}
    hold_corners {slow_1p08V_125C fast_1p32V_m40C}
  }
  sram_address {
    title "SRAM address"
    to {get_pins u_slot_buffer.u_bank*.u_macro/A_ADDR*}
    hold_corners {slow_1p08V_125C fast_1p32V_m40C}
  }
  sram_enables {
    title "SRAM enables"
    to {get_pins {u_slot_buffer.u_bank*.u_macro/A_MEN u_slot_buffer.u_bank*.u_macro/A_WEN u_slot_buffer.u_bank*.u_macro/A_REN}}
    hold_corners {slow_1p08V_125C fast_1p32V_m40C}
  }
  sram_read {
    title "SRAM read to capture registers"
    through {get_pins u_slot_buffer.u_bank*.u_macro/A_DOUT*}
    to {get_pins u_slot_buffer.capture*/D}
  }
  read_select {
    title "read mux to the output derotator"
    to {get_pins {u_slot_buffer.held_word*/D u_slot_buffer.read_i*/D u_slot_buffer.read_q*/D u_output_derotator.stage6_*/D}}
  }
  register_inputs {
    title "``reg_*`` inputs to registers"
    from {get_ports {reg_req reg_write reg_addr* reg_wdata*}}
  }
  register_outputs {
    title "registers to ``reg_*`` outputs"
    to {get_ports {reg_ack reg_rdata*}}
  }
  crossing_to_register_port {
    title "crossing, ``clk`` to ``reg_clk``"
    from {get_clocks clk}
    to {get_clocks reg_clk}
    bounded 1
  }
  crossing_to_core {
    title "crossing, ``reg_clk`` to ``clk``"
    from {get_clocks reg_clk}
    to {get_clocks clk}
    bounded 1
  }
}

# A derived design adds classes of its own from a file of the same form.
if {[info exists ::env(WORST_PATHS_CLASSES)] && $::env(WORST_PATHS_CLASSES) ne ""} {
  set stream [open $::env(WORST_PATHS_CLASSES)]
  set classes [dict merge $classes [read $stream]]
  close $stream
}

# Setup is reported at the slow corner, hold at the fast one, and the SRAM
# inputs' hold at both. A crossing is timed against its set_max_delay alone,
# and its hold is a false path, so it has no hold row.
set setup_corner slow_1p08V_125C
set hold_corner fast_1p32V_m40C

proc class_checks {spec corner} {
  set checks {}
  if {$corner eq $::setup_corner} {
    lappend checks setup
  }
  set hold_corners [expr {[dict exists $spec hold_corners] ? [dict get $spec hold_corners] : [list $::hold_corner]}]
  if {![dict exists $spec bounded] && $corner in $hold_corners} {
    lappend checks hold
  }
  return $checks
}

# table of the corners' reports
# Each report's rows are read back whole. A missing report, a row that does
# not parse, or a row of the classes that no report gives fails the table.
if {[info exists ::env(WORST_PATHS_TABLE)]} {
  set rows {}
  set block {}
  foreach report $::env(WORST_PATHS_REPORTS) {
    if {![file exists $report]} {
      error "no report $report"
    }
    set stream [open $report]
    set text [read $stream]
    close $stream
    if {![regexp -line {^worst slack at (\S+): setup (\S+) ns, hold (\S+) ns$} $text -> corner setup_slack hold_slack]} {
      error "$report: no worst slack of the corner"
    }
    foreach check {setup hold} {
      if {![regexp -line "^worst $check path of the block: (\\S+) -> (\\S+)\$" $text -> start end]} {
        error "$report: no worst $check path of the block"
      }
      dict set block $corner $check "[set ${check}_slack] ns (``$start`` to ``$end``)"
    }
    set lines [split $text \n]
    set first [lsearch -exact $lines rows]
    set last [lsearch -exact $lines "end of rows"]
    if {$first < 0 || $last < $first} {
      error "$report: no rows section"
    }
    foreach line [lrange $lines [expr {$first + 1}] [expr {$last - 1}]] {
      set fields [split $line \t]
      if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 3]]} {
        error "$report: row not understood: $line"
      }
      lassign $fields class check row_corner slack start end pin_check
      if {[dict exists $rows $class $check $row_corner]} {
        error "$report: $class $check at $row_corner given twice"
      }
      dict set rows $class $check $row_corner [list $slack $start $end $pin_check]
    }
  }

  set table {}
  dict for {class spec} $classes {
    foreach corner [list $setup_corner $hold_corner] {
      foreach check [class_checks $spec $corner] {
        if {![dict exists $rows $class $check $corner]} {
          error "no $check row for $class at $corner"
        }
        lassign [dict get $rows $class $check $corner] slack start end pin_check
        if {$pin_check eq "-"} {
          set pin_check ""
        }
        lappend table [list [dict get $spec title] $check $corner [format %+.3f $slack] ``$start`` ``$end`` $pin_check]
      }
    }
  }

  set heads {class check corner "slack (ns)" "start point" "end point" "macro check (ns)"}
  set widths [lmap head $heads {string length $head}]
  foreach row $table {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set table_file $::env(WORST_PATHS_TABLE)
  set stream [open $table_file w]
  puts $stream ".. generated by make worst-paths (scripts/worst_paths.tcl) from [join $::env(WORST_PATHS_REPORTS) {, }]"
  puts $stream ""
  dict for {corner worst} $block {
    puts $stream "The whole block at $corner: worst setup slack [dict get $worst setup],"
    puts $stream "worst hold slack [dict get $worst hold]."
    puts $stream ""
  }
  puts $stream $rule
  puts $stream [string trimright [join [lmap head $heads width $widths {format %-*s $width $head}] "  "]]
  puts $stream $rule
  foreach row $table {
    puts $stream [string trimright [join [lmap cell $row width $widths {format %-*s $width $cell}] "  "]]
  }
  puts $stream $rule
  close $stream
  puts "worst paths: [llength $table] rows in $table_file"
  exit
}

source flow/settings.tcl
set corner $::env(WORST_PATHS_CORNER)
set netlist $::env(WORST_PATHS_NETLIST)
set spef $::env(WORST_PATHS_SPEF)
set report_file $::env(WORST_PATHS_REPORT)
file delete $report_file
foreach path [list $netlist $spef] {
  if {![file exists $path]} {
    error "missing $path"
  }
}

# routed block
foreach lef [list $tech_lef $cell_lef $sram_lef] {
  read_lef $lef
}
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

# The port budgets count from the mean clock arrival that the constraints
# measure on the built tree, so the parasitics come first. The constraints'
# loads are then timed right only once the parasitics are read again.
read_spef $spef
set ::clock_tree_built 1
read_timing 0
set_propagated_clock [all_clocks]
read_spef $spef

# A driver left without parasitics is an error unless nothing loads it, as
# with the SRAMs' unused data outputs.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set loaded 0
foreach line [split $annotation \n] {
  set pin [get_pins -quiet [string trim $line]]
  if {$pin ne "" && [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]} {
    incr loaded
  }
}
if {$loaded || ![regexp {Found \d+ unannotated drivers} $annotation]} {
  puts $annotation
  error "$corner: $loaded loaded drivers without parasitics"
}

# The two clocks' periods have no common multiple within the timer's search,
# and their paths are bounded by set_max_delay, so the warning says nothing
# new at each report.
suppress_message STA 1010

# The worst of the paths found, one for each path group.
proc worst_path {args} {
  set worst ""
  foreach path_end [find_timing_paths {*}$args -group_path_count 1] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

# worst path of each class
set rows {}
set paths {}
dict for {class spec} $classes {
  set options {}
  foreach key {from through to} {
    if {![dict exists $spec $key]} {
      continue
    }
    set query [dict get $spec $key]
    set objects [eval $query]
    if {[llength $objects] == 0} {
      error "class $class: -$key \[$query\] matches nothing"
    }
    lappend options -$key $objects
  }

  foreach check [class_checks $spec $corner] {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set worst [worst_path {*}$options -path_delay $delay]
    if {$worst eq "" || ![string is double -strict [get_property $worst slack]]} {
      error "class $class: no $check path"
    }
    if {[dict exists $spec bounded] && ![$worst is_path_delay]} {
      error "class $class: the worst path is not timed against a set_max_delay bound"
    }
    set end [get_full_name [get_property $worst endpoint]]
    set pin_check -
    if {[string match u_slot_buffer.u_bank*.u_macro/* $end]} {
      set pin_check [format %.3f [sta::time_sta_ui [$worst margin]]]
    }
    lappend rows [list $class $check $corner [format %.3f [get_property $worst slack]] \
      [get_full_name [get_property $worst startpoint]] $end $pin_check]

    utl::redirectStringBegin
    report_checks {*}$options -path_delay $delay -group_path_count 1 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3
    dict set paths "$class, $check" [utl::redirectStringEnd]
  }
}

# report
# The rows section is what the table reads back.
set setup_wns [format %+.3f [worst_slack -max]]
set hold_wns [format %+.3f [worst_slack -min]]
set violated {}
set stream [open $report_file w]
puts $stream "Worst path of each class, $netlist with $spef and $sdc_file"
puts $stream "worst slack at $corner: setup $setup_wns ns, hold $hold_wns ns"
foreach {check delay} {setup max hold min} {
  set worst [worst_path -path_delay $delay]
  puts $stream "worst $check path of the block: [get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]"
}
puts $stream ""
puts $stream [format "%-26s %-6s %10s %16s  %s" class check "slack (ns)" "macro check (ns)" "start point -> end point"]
foreach row $rows {
  lassign $row class check row_corner slack start end pin_check
  puts $stream [format "%-26s %-6s %+10.3f %16s  %s -> %s" $class $check $slack $pin_check $start $end]
  if {$slack < 0} {
    lappend violated "$class $check"
  }
}
puts $stream ""
puts $stream rows
foreach row $rows {
  puts $stream [join $row \t]
}
puts $stream "end of rows"
dict for {name text} $paths {
  puts $stream "\n$name\n"
  puts -nonewline $stream $text
}
close $stream

if {[llength $violated]} {
  puts "worst paths $corner: FAIL, negative slack in [join $violated {, }] ($report_file)"
  exit 1
}
puts "worst paths $corner: [llength $rows] rows, worst setup $setup_wns ns, hold $hold_wns ns ($report_file)"
