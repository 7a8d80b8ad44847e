# Hand-off views of one mode and corner read back as a cell in a top of their
# own, and timed against the routed block under the same constraints

source flow/views.tcl
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set block_file $::env(VIEWS_BLOCK_PORTS)

proc port_slacks {} {
  set slacks {}
  foreach port [get_ports *] {
    dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $slacks
}

# Sign-off's drivers at the pins, from the mode's own constraints, which the
# integration constraints leave to the chip
proc drive_pins {} {
  set stream [open constraints/$::mode.sdc]
  set drivers [regexp -all -inline -line {^set_driving_cell .*$} [read $stream]]
  close $stream
  if {![llength $drivers]} {
    error "constraints/$::mode.sdc: no drivers"
  }
  foreach driver $drivers {
    eval $driver
  }
}

# block
# The block is timed in a session of its own, because its netlist and the view
# are both named after the design. Drivers set after the parasitics are timed
# only once these are read again.
if {$::env(VIEWS_SIDE) eq "block"} {
  read_block $corner $mode
  set sharp [port_slacks]
  drive_pins
  read_spef $views/${design}_$corner.spef
  set driven [port_slacks]
  set stream [open $block_file w]
  dict for {port slacks} $sharp {
    puts $stream "$port $slacks [dict get $driven $port]"
  }
  close $stream
  puts "views $mode $corner: block ports written to $block_file"
  exit
}

set lef_file $::env(VIEWS_LEF)
set lib_file $::env(VIEWS_LIB)
set view_sdc $views/${design}_$mode.sdc
if {[info exists ::env(VIEWS_SDC)]} {
  set view_sdc $::env(VIEWS_SDC)
}
set failures {}
read_lef $tech_lef
read_lef $sram_lef
read_lef $lef_file
read_liberty $lib_file
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "views $mode $corner: FAIL, $lef_file has no macro $design"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $::dbu}}
}

# outline and SRAMs of the routed block
set srams {}
set stream [open $build/final.def]
while {[gets $stream line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
  if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> die_x die_y]} {
    set die [list [expr {double($die_x) / $def_units}] [expr {double($die_y) / $def_units}]]
  }
  if {[regexp "^\\s*- (\\S+) $sram_master \\+ \\w+ \\( (\\d+) (\\d+) \\) (\\S+) ;" $line -> name x y orient]} {
    dict set srams $name [list [expr {double($x) / $def_units}] [expr {double($y) / $def_units}] $orient]
  }
  if {$line eq "END COMPONENTS"} {
    break
  }
}
close $stream
set size [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
if {![info exists die] || $size ne $die} {
  lappend failures "outline: the LEF is $size um, the layout [expr {[info exists die] ? $die : {not found}}]"
}
if {![dict size $srams]} {
  lappend failures "outline: no SRAM found in $build/final.def"
}

# pins
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  set on_edge 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lassign [microns $box] x0 y0 x1 y1
      lappend layers [[$box getTechLayer] getName]
      if {$x0 <= 0 || $y0 <= 0 || $x1 >= [lindex $size 0] || $y1 >= [lindex $size 1]} {
        set on_edge 1
      }
    }
  }
  set layers [lsort -unique $layers]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies $name [$mterm getSigType]
    if {$layers ne "TopMetal1"} {
      lappend failures "supply: $name is on [expr {[llength $layers] ? $layers : {no layer}}], not TopMetal1 alone"
    }
    continue
  }
  dict set lef_pins $name [string tolower [$mterm getIoType]]
  if {![llength $layers] || !$on_edge} {
    lappend failures "pin $name: no shape at the block's edge"
  }
}
if {[lsort -stride 2 $supplies] ne {VDD POWER VSS GROUND}} {
  lappend failures "supply: the LEF has $supplies, not VDD POWER VSS GROUND"
}

set lib_pins {}
foreach pin [get_lib_pins $design/*] {
  dict set lib_pins [get_name $pin] [get_property $pin direction]
}
dict for {name direction} $lib_pins {
  if {[dict exists $lib_pins "$name\[0\]"]} {
    dict unset lib_pins $name
  }
}
set block_slacks {}
set block_driven {}
set stream [open $block_file]
foreach line [split [string trim [read $stream]] \n] {
  dict set block_slacks [lindex $line 0] [lrange $line 1 2]
  dict set block_driven [lindex $line 0] [lrange $line 3 4]
}
close $stream
set lef_names [lsort [dict keys $lef_pins]]
foreach {view names} [list Liberty [lsort [dict keys $lib_pins]] "routed netlist" [lsort [dict keys $block_slacks]]] {
  set missing [lmap name $lef_names {if {$name in $names} continue; set name}]
  set extra [lmap name $names {if {$name in $lef_names} continue; set name}]
  if {[llength $missing] || [llength $extra]} {
    lappend failures "pin: the $view lacks [llength $missing] pins of the LEF ([lrange $missing 0 4]) and has [llength $extra] others ([lrange $extra 0 4])"
  }
}
dict for {name direction} $lef_pins {
  if {[dict exists $lib_pins $name] && [dict get $lib_pins $name] ne $direction} {
    lappend failures "pin $name: $direction in the LEF, [dict get $lib_pins $name] in the Liberty"
  }
}

# obstructions
# Each layer up to TopMetal1 must be blocked, and over each SRAM on every one.
set blocked {}
foreach box [$master getObstructions] {
  dict lappend blocked [[$box getTechLayer] getName] [microns $box]
}
set sram_master_lef [[ord::get_db] findMaster $sram_master]
set sram_size [list [expr {double([$sram_master_lef getWidth]) / $dbu}] [expr {double([$sram_master_lef getHeight]) / $dbu}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {![dict exists $blocked $layer]} {
    lappend failures "obstruction: none on $layer"
    continue
  }
  dict for {name place} $srams {
    lassign $place x y orient
    lassign [expr {$orient in {E W FE FW} ? [lreverse $sram_size] : $sram_size}] width height
    set covered 0
    foreach box [dict get $blocked $layer] {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $x && $y0 <= $y && $x1 >= $x + $width && $y1 >= $y + $height} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend failures "obstruction: $name is not covered on $layer"
    }
  }
}

# top
# Ports of the same names as the block's let the same constraints time both.
set widths {}
dict for {name direction} $lef_pins {
  set base $name
  set width 0
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    set width [expr {max($bit + 1, [dict exists $widths $base] ? [dict get $widths $base] : 0)}]
  }
  dict set widths $base $width
  dict set directions $base $direction
}
set reports $::env(VIEWS_REPORTS)
file mkdir $reports
set top_file $reports/views_top.v
set stream [open $top_file w]
puts $stream "module views_top ([join [dict keys $widths] {, }]);"
dict for {base width} $widths {
  puts $stream "  [dict get $directions $base] [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$base;"
}
puts $stream "  $design u_block ([join [lmap base [dict keys $widths] {string cat .$base ($base)}] {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $top_file
link_design views_top
set sdc_file $view_sdc
if {[catch {read_timing 0} message]} {
  lappend failures "sdc: $message"
}
set_propagated_clock [all_clocks]

# mode
# The view's library names its mode and corner, and the SDC the constraints
# it was made from. The SDC's clocks are on the view's clock pins, and every
# arc of the view is on one of them. An input that the SDC holds at a constant
# has no arc in the view, and every other input but a clock has some, and the
# conditions of arcs are inputs held as the SDC holds them, so a view of
# another mode fails here.
set stream [open $lib_file]
set liberty [read $stream]
close $stream
set library ""
regexp -line {^library \((\S+)\) \{$} $liberty -> library
if {$library ne "${design}_${mode}_$corner"} {
  lappend failures "mode: the Liberty's library is '$library', not ${design}_${mode}_$corner"
}
set stream [open $sdc_file]
set sdc_text [read $stream]
close $stream
if {![regexp -line "^# generated by make views .* from constraints/$mode\\.sdc\$" $sdc_text]} {
  lappend failures "mode: $sdc_file is not made from constraints/$mode.sdc"
}

set lib_clocks {}
set arcs {}
set conditions {}
set pin ""
foreach line [split $liberty \n] {
  if {[regexp {^\s*pin\("(.*)"\) \{$} $line -> pin]} {
    continue
  }
  if {[regexp {^\s*clock : true;$} $line]} {
    lappend lib_clocks $pin
  }
  if {[regexp {^\s*related_pin : "(.*)";$} $line -> related]} {
    dict lappend arcs $pin $related
  }
  if {[regexp {^\s*when : "(.*)";$} $line -> condition]} {
    dict lappend conditions $pin {*}[split [string map {" " ""} $condition] &]
  }
}
set sdc_clocks {}
foreach clock [all_clocks] {
  lappend sdc_clocks {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
if {[lsort $sdc_clocks] ne [lsort $lib_clocks]} {
  lappend failures "mode: the SDC's clocks are on [lsort $sdc_clocks], the view's clock pins are [lsort $lib_clocks]"
}
dict for {name related} $arcs {
  foreach clock [lsort -unique $related] {
    if {$clock ni $lib_clocks} {
      lappend failures "mode: $name has an arc on $clock, which is not a clock pin"
    }
  }
}

set held {}
foreach port [all_inputs] {
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} {
    lappend held [get_full_name $port]
  }
}
dict for {name terms} $conditions {
  foreach term [lsort -unique $terms] {
    set input [string trimleft $term !]
    set value [expr {[string index $term 0] eq "!" ? 0 : 1}]
    if {[get_ports -quiet $input] eq "" || [sta::pin_case_logic_value [sta::get_port_pin [get_ports $input]]] ne $value} {
      lappend failures "mode: $name has an arc on the condition $term, which the SDC does not hold"
    }
  }
}
dict for {name direction} $lib_pins {
  if {$direction ne "input" || $name in $lib_clocks} {
    continue
  }
  if {$name in $held && [dict exists $arcs $name]} {
    lappend failures "mode: $name has arcs in the view, and the SDC holds it at a constant"
  }
  if {$name ni $held && ![dict exists $arcs $name]} {
    lappend failures "mode: $name has no arc in the view, and the SDC does not hold it"
  }
}

# Every port of the top is constrained. The resets are bounded by a delay in
# place of an input delay, which the timer does not count at the view's pins,
# and an output without arcs is constant in this mode.
utl::redirectStringBegin
check_setup -verbose
set report [utl::redirectStringEnd]
set group ""
foreach line [split $report \n] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> group]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[string match "*missing set_input_delay" $group] && $name in $asynchronous_inputs} {
    continue
  }
  if {[string match "unconstrained endpoints" $group] && ($name in [lmap port $asynchronous_inputs {string cat u_block/ $port}]
      || ([dict exists $lef_pins $name] && [dict get $lef_pins $name] eq "output" && ![dict exists $arcs $name]))} {
    continue
  }
  lappend failures "sdc: $group: $name"
}

# The chip's derates on the view, as the integration notes give them. The
# clock-to-output arcs are written without derates and take the block's 5%
# here, and the setup and hold arcs already hold the block's derates, so the
# checks take none.
set view_cell [get_lib_cells $design]
set_timing_derate -cell_delay -early 0.95 $view_cell
set_timing_derate -cell_delay -late 1.05 $view_cell
set_timing_derate -cell_check -early 1.0 $view_cell
set_timing_derate -cell_check -late 1.0 $view_cell

# timing against the block
# Every port but the clocks is compared, setup and hold. A view slack above
# the block's is optimism, and one below it pessimism. Pessimism past its
# limit means the block's derates counted twice.
set optimism_limit 0.002
set pessimism_limit 0.010
set skipped {}
foreach clock [all_clocks] {
  lappend skipped {*}[lmap pin [get_property $clock sources] {get_full_name $pin}]
}

# Slacks of the view against those of the block, in a report, with the worst
# optimism and pessimism and the ports over their limits
proc compare_slacks {block_slacks view_slacks report_file} {
  set report [open $report_file w]
  puts $report [format "%-16s %10s %10s %10s %10s %10s %10s" port "setup" "view" "diff" "hold" "view" "diff"]
  set result [dict create optimism {0 -} pessimism {0 -} compared 0 faults {}]
  dict for {port view} $view_slacks {
    if {$port in $::skipped} {
      continue
    }
    if {![dict exists $block_slacks $port]} {
      dict lappend result faults "$port: not in the block"
      continue
    }
    dict incr result compared
    set row [list $port]
    foreach block_slack [dict get $block_slacks $port] view_slack $view check {setup hold} {
      if {$block_slack eq "INF" || $view_slack eq "INF"} {
        if {$block_slack ne $view_slack} {
          dict lappend result faults "$port: $check slack $view_slack in the view, $block_slack in the block"
        }
        lappend row $block_slack $view_slack -
        continue
      }
      set diff [expr {$view_slack - $block_slack}]
      lappend row [format %.3f $block_slack] [format %.3f $view_slack] [format %+.4f $diff]
      if {$diff > $::optimism_limit} {
        dict lappend result faults [format "%s: %s slack %.4f ns in the view, %.4f ns in the block, optimistic by %.4f ns" \
          $port $check $view_slack $block_slack $diff]
      }
      if {-$diff > $::pessimism_limit} {
        dict lappend result faults [format "%s: %s slack %.4f ns in the view, %.4f ns in the block, pessimistic by %.4f ns" \
          $port $check $view_slack $block_slack [expr {-$diff}]]
      }
      if {$diff > [lindex [dict get $result optimism] 0]} {
        dict set result optimism [list $diff "$port $check"]
      }
      if {-$diff > [lindex [dict get $result pessimism] 0]} {
        dict set result pessimism [list [expr {-$diff}] "$port $check"]
      }
    }
    puts $report [format "%-16s %10s %10s %10s %10s %10s %10s" {*}$row]
  }
  close $report
  return $result
}

set sharp [compare_slacks $block_slacks [port_slacks] $reports/${mode}_${corner}_ports.txt]
lappend failures {*}[dict get $sharp faults]

# The setup and hold values and the clock-to-output arcs hold for sharp edges
# at the pins, as the integration constraints give them. With sign-off's
# drivers at the pins the error is reported, and not held to the limits.
read_liberty [lindex [dict get $corner_libs $corner] 0]
drive_pins
set driven [compare_slacks $block_driven [port_slacks] $reports/${mode}_${corner}_driven.txt]

foreach failure $failures {
  puts "FAIL $failure"
}
set summary [format "%d ports against the block, worst optimism %.4f ns (%s), worst pessimism %.4f ns (%s); with sign-off's drivers %.4f ns (%s) and %.4f ns (%s)" \
  [dict get $sharp compared] {*}[dict get $sharp optimism] {*}[dict get $sharp pessimism] \
  {*}[dict get $driven optimism] {*}[dict get $driven pessimism]]
if {[llength $failures]} {
  puts "views $mode $corner: FAIL, [llength $failures] faults; $summary"
  exit 1
}
puts "views $mode $corner: PASS, [dict size $lef_pins] pins, clocks and held inputs as the SDC has them, supplies on TopMetal1, [dict size $srams] SRAMs covered up to TopMetal1; $summary"
