# Clock tree, SRAM clock lead, then setup and hold repair at both corners

source flow/settings.tcl
read_views $corners
read_db $build/detail_place.odb
read_timing
read_dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set slow [lindex $corners 0]

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $signal_layers $placement_adjustment

proc is_buffer {inst} {
  return [string match $::buffer_pattern [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Early and late arrival of the rising clock edge, and their midpoint.
proc clock_edge {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock edge at [get_full_name $pin] ($corner)"
  }
  return [list $early $late]
}

proc clock_arrival {pin clock corner} {
  lassign [clock_edge $pin $clock $corner] early late
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Registers are the clock's sinks other than macros, the same set that the
# port budgets count from.
proc clock_sinks {clock} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      lappend macros $pin
    } elseif {[[$inst getMaster] getName] ne $::clock_gate_master} {
      lappend registers $pin
    }
  }
  return [list $registers $macros]
}

# branch clock gates beside the root
# The gates are fixed in the rows nearest the clock pin, so that every branch
# starts at the root and the tree builder cannot move them.
set root [$block findBTerm clk]
set root_net [$root getNet]
set gates {}
foreach iterm [loads $root_net] {
  if {[[[$iterm getInst] getMaster] getName] eq $clock_gate_master} {
    lappend gates [$iterm getInst]
  }
}
if {[llength $gates] == 0} {
  error "no $clock_gate_master on the clk port"
}
set box [$root getBBox]
set root_y [expr {([$box yMin] + [$box yMax]) / 2}]
set gate_x [expr {[[$block getCoreArea] xMin] + round($clock_gate_offset * $dbu)}]
set rows {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box xMin] <= $gate_x && $gate_x < [$row_box xMax]} {
    lappend rows [list [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $root_y)}] $row]
  }
}
set rows [lsort -integer -index 0 $rows]
foreach inst $gates item [lrange $rows 0 [expr {[llength $gates] - 1}]] {
  set row [lindex $item 1]
  set row_box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {[$row_box xMin] + ($gate_x - [$row_box xMin]) / $site_width * $site_width}] [$row_box yMin]
  $inst setPlacementStatus FIRM
  puts "clock gate [$inst getName] at [lmap value [$inst getLocation] {expr {$value / double($dbu)}}]"
}

# The enables now cross the die to the gates, so their nets are repaired
# again. test_mode is released as in placement repair.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::design_margin -cap_margin $::design_margin
set_case_analysis 0 [get_ports test_mode]
detailed_placement

# SRAM clock pins off the tree
# They are left out of the tree and get their own, which the register
# branches are then delayed against.
set branch_nets [list $root_net]
foreach inst $gates {
  lappend branch_nets [output_net $inst]
}
set macro_pins [dict create]
foreach net $branch_nets {
  foreach iterm [loads $net] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend macro_pins $net $iterm
      $iterm disconnect
    }
  }
}
if {[dict size $macro_pins] == 0} {
  error "no macro clock pin on the clock branches"
}

# branch buffers
# Every branch starts at the root: the gated ones behind their gate, the
# ungated registers behind a buffer beside the gates. Each branch buffer then
# drives one tree for each logic region that its registers occupy.
proc place_beside {inst anchor} {
  lassign [$anchor getLocation] x y
  $inst setLocation [expr {$x + [[$anchor getMaster] getWidth]}] $y
  $inst setPlacementStatus PLACED
}

set branches {}
foreach inst $gates {
  set pins [lmap iterm [loads [output_net $inst]] {get_pins [pin_name $iterm]}]
  set buffer [insert_buffer -buffer_cell $clock_branch_buffer -load_pins $pins \
    -buffer_name clock_branch -net_name clock_branch]
  place_beside $buffer $inst
  lappend branches $buffer
}
set ungated {}
foreach iterm [loads $root_net] {
  if {[$iterm getInst] ni $gates} {
    lappend ungated [get_pins [pin_name $iterm]]
  }
}
set buffer [insert_buffer -buffer_cell $clock_branch_buffer -load_pins $ungated \
  -buffer_name clock_branch -net_name clock_branch]
place_beside $buffer [lindex $gates end]
lappend branches $buffer

# logic regions
# The macros stand in rows, and only Metal5 crosses them, so a clock net
# from one channel to another is routed around them and comes out far slower
# than the tree builder estimates. Each branch therefore gets a tree of its
# own west of the macros and in each channel between their rows. Registers
# east of the macros join the channel nearest them.
set core [$block getCoreArea]
set macro_west [$core xMax]
set intervals {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_west [expr {min($macro_west, [$box xMin])}]
    lappend intervals [list [$box yMin] [$box yMax]]
  }
}
set merged {}
foreach interval [lsort -integer -index 0 $intervals] {
  lassign $interval low high
  if {[llength $merged] && $low - [lindex $merged end 1] < round($clock_region_gap * $dbu)} {
    lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
  } else {
    lappend merged [list $low $high]
  }
}
set channels {}
set edge [$core yMin]
foreach interval [concat $merged [list [list [$core yMax] [$core yMax]]]] {
  lassign $interval low high
  if {$low - $edge >= round($clock_region_gap * $dbu)} {
    lappend channels [list $edge $low]
  }
  set edge $high
}
puts "clock regions: west of x [expr {$macro_west / double($dbu)}] um, channels [lmap channel $channels {lmap value $channel {expr {$value / double($dbu)}}}] um"

proc region_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$x < $::macro_west} {
    return west
  }
  set best ""
  set nearest 0
  foreach channel $::channels {
    lassign $channel low high
    set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
    if {$best eq "" || $distance < $nearest} {
      set best $channel
      set nearest $distance
    }
  }
  return $best
}

set region_roots {}
set region_nets {}
foreach branch $branches {
  set groups [dict create]
  foreach iterm [loads [output_net $branch]] {
    dict lappend groups [region_of $iterm] $iterm
  }
  dict for {region iterms} $groups {
    if {$region eq "west"} {
      set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
      set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
      set location [list [expr {[mean $xs] / $dbu}] [expr {[mean $ys] / $dbu}]]
    } else {
      lassign $region low high
      set location [list [expr {$macro_west / double($dbu) + $clock_region_inset}] [expr {($low + $high) / 2.0 / $dbu}]]
    }
    set buffer [insert_buffer -buffer_cell $clock_region_buffer -load_pins [lmap iterm $iterms {get_pins [pin_name $iterm]}] \
      -buffer_name clock_region -net_name clock_region -location $location]
    lappend region_roots $buffer
    lappend region_nets [[output_net $buffer] getName]
    puts "clock region [$buffer getName]: [llength $iterms] registers of [$branch getName] at $location"
  }
}
detailed_placement

# tree
# Only the regions' nets and reg_clk get a tree, so the branch buffers and
# their trunks stay as placed.
set reg_clk_net [[$block findBTerm reg_clk] getNet]
clock_tree_synthesis -clk_nets [concat $region_nets [list [$reg_clk_net getName]]] -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -apply_ndr none {*}[tree_options]

# SRAM tree
# Each branch net with macros gets a root buffer beside its driver and a tree
# of its own, built from that buffer's net alone.
set sram_nets {}
set sram_roots {}
dict for {net iterms} $macro_pins {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
    set x [expr {$x + [[[$driver getInst] getMaster] getWidth]}]
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x [expr {max([$box xMax], [[$block getCoreArea] xMin])}]
    set y [$box yMin]
  }
  set root_buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] sram_clock_root_[llength $sram_roots]]
  $root_buffer setLocation $x $y
  $root_buffer setPlacementStatus PLACED
  [$root_buffer findITerm A] connect $net
  set sram_net [odb::dbNet_create $block sram_clock_[llength $sram_roots]]
  $sram_net setSigType CLOCK
  [$root_buffer findITerm X] connect $sram_net
  foreach iterm $iterms {
    $iterm connect $sram_net
  }
  lappend sram_nets [$sram_net getName]
  lappend sram_roots $root_buffer
}
clock_tree_synthesis -clk_nets $sram_nets -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -apply_ndr none {*}[tree_options]

# fanout limit on clock nets
# The tree builder may leave more loads on a clock port than its driver may
# take. Those loads are split into groups under new buffers.
proc clock_nets {} {
  set found {}
  set queue {}
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      lappend queue [[$::block findBTerm [get_full_name $port]] getNet]
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || $net in $found} {
      continue
    }
    lappend found $net
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst] || [[$inst getMaster] getName] eq $::clock_gate_master} {
        lappend queue [output_net $inst]
      }
    }
  }
  return $found
}

set split 0
foreach net [clock_nets] {
  set sinks [loads $net]
  if {[llength $sinks] <= $clock_max_fanout} {
    continue
  }
  set keyed [lsort -integer -index 0 [lmap iterm $sinks {list [lindex [$iterm getAvgXY] 1] $iterm}]]
  set groups [expr {([llength $sinks] + $clock_max_fanout - 1) / $clock_max_fanout}]
  set size [expr {([llength $sinks] + $groups - 1) / $groups}]
  for {set start 0} {$start < [llength $keyed]} {incr start $size} {
    set group [lmap item [lrange $keyed $start [expr {$start + $size - 1}]] {lindex $item 1}]
    set xs [lmap iterm $group {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $group {lindex [$iterm getAvgXY] 2}]
    insert_buffer -buffer_cell [lindex $clock_buffers end-1] -load_pins [lmap iterm $group {get_pins [pin_name $iterm]}] \
      -buffer_name clock_split -net_name clock_split \
      -location [list [expr {[mean $xs] / $dbu}] [expr {[mean $ys] / $dbu}]]
    incr split
  }
}
puts "clock nets split for fanout: $split buffers"

# trunk rule
# Clock nets that reach no register or macro get double width and spacing.
# The rule changes the trunks' estimated delay, so it is set before the lead
# is measured. The short nets of the delay stages keep the default rule.
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
  create_ndr -name clock_trunk -width $clock_trunk_rule -spacing $clock_trunk_rule
}
set trunks 0
foreach net [clock_nets] {
  set leaf 0
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {![is_buffer $inst] && [[$inst getMaster] getName] ne $clock_gate_master} {
      set leaf 1
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "trunk nets with the double rule: $trunks"

set ::clock_tree_built 1
read_timing
estimate_parasitics -placement

# region delay
# Delay stages go in front of each region's root until the mean arrival at
# its registers is within half a stage of the common target, the SRAMs'
# mean arrival plus the planned lead. Regions are balanced one by one, so
# neither a branch's gate nor its distance from the root shows up as skew at
# the registers.
proc registers_below {inst} {
  set found {}
  foreach iterm [loads [output_net $inst]] {
    set load [$iterm getInst]
    if {[is_buffer $load]} {
      lappend found {*}[registers_below $load]
    } else {
      lappend found [get_pins [pin_name $iterm]]
    }
  }
  return $found
}

lassign [clock_sinks clk] registers macros
proc lead {} {
  set register_mean [mean [lmap pin $::registers {clock_arrival $pin clk $::slow}]]
  set macro_times [lmap pin $::macros {clock_arrival $pin clk $::slow}]
  return [list [expr {$register_mean - [tcl::mathfunc::max {*}$macro_times]}] \
               [expr {$register_mean - [tcl::mathfunc::min {*}$macro_times]}]]
}

lassign $sram_lead lead_low lead_high
set lead_target [expr {($lead_low + $lead_high) / 2}]
set target [expr {[mean [lmap pin $macros {clock_arrival $pin clk $slow}]] + $lead_target}]
set region_pins [dict create]
set region_mean [dict create]
set region_step [dict create]
set region_input [dict create]
foreach inst $region_roots {
  set name [$inst getName]
  dict set region_pins $name [registers_below $inst]
  dict set region_mean $name [mean [lmap pin [dict get $region_pins $name] {clock_arrival $pin clk $slow}]]
  dict set region_step $name $clock_delay_step
  dict set region_input $name [list [get_pins $name/A]]
}

set delay_buffers {}
for {set stage 0} {$stage <= $clock_delay_stages_max} {incr stage} {
  set late {}
  dict for {name value} $region_mean {
    if {$value + [dict get $region_step $name] / 2 < $target} {
      lappend late $name
    }
  }
  puts [format "region means at stage %d: %s (target %.3f ns)" $stage \
    [join [lmap {name value} $region_mean {format %.3f $value}]] $target]
  if {[llength $late] == 0} {
    break
  }
  if {$stage == $clock_delay_stages_max} {
    error "regions [join $late] still short of the $target ns target after $stage delay stages"
  }
  foreach name $late {
    set root [$block findInst $name]
    lassign [$root getLocation] x y
    set buffer [insert_buffer -buffer_cell $clock_delay_buffer -load_pins [dict get $region_input $name] \
      -buffer_name clock_delay_$stage -net_name clock_delay_$stage \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    lappend delay_buffers $buffer
    dict set region_input $name [list [get_pins [$buffer getName]/A]]
  }

  # The stages are measured where they stand once legal, since moving them
  # changes their wires.
  detailed_placement
  estimate_parasitics -placement
  foreach name $late {
    set before [dict get $region_mean $name]
    dict set region_mean $name [mean [lmap pin [dict get $region_pins $name] {clock_arrival $pin clk $slow}]]
    dict set region_step $name [expr {[dict get $region_mean $name] - $before}]
  }
}
lassign [lead] least most
puts [format "SRAM lead after %d delay stages %.3f to %.3f ns" $stage $least $most]

# Hand-built parts of the tree stay as they are through the repairs.
foreach inst [concat $sram_roots $branches $region_roots $delay_buffers] {
  set_dont_touch [get_cells [$inst getName]]
}

# port budgets follow the tree
read_timing
estimate_parasitics -placement
report_stage_timing clock_tree_built

# setup repair
repair_timing -setup -setup_margin $setup_margin
remove_rebuffer_chains $rebuffer_chain_limit

# hold repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set hold_cells [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict set hold_cells [$inst getName] 1
  }
}

detailed_placement
optimize_mirroring
global_connect

check_layout clock_tree 1
save_stage clock_tree

# reports
estimate_parasitics -placement
report_stage_timing clock_tree

set stream [open $build/reports/clock_tree.rpt w]
puts $stream "Insertion delay (midpoint of early and late arrival, ns) and spread by sink group"
puts $stream [format "%-8s %-18s %-10s %6s %7s %7s %7s %7s" clock corner group sinks least mean most spread]
set worst_late 0.0
foreach clock {clk reg_clk} {
  lassign [clock_sinks $clock] registers macros
  foreach corner $corners {
    foreach group {registers macros} {
      set pins [set $group]
      if {[llength $pins] == 0} {
        continue
      }
      set times [lmap pin $pins {clock_arrival $pin $clock $corner}]
      set least [tcl::mathfunc::min {*}$times]
      set most [tcl::mathfunc::max {*}$times]
      puts $stream [format "%-8s %-18s %-10s %6d %7.3f %7.3f %7.3f %7.3f" \
        $clock $corner $group [llength $pins] $least [mean $times] $most [expr {$most - $least}]]
      if {$corner eq $slow} {
        foreach pin $pins {
          set worst_late [expr {max($worst_late, [lindex [clock_edge $pin $clock $corner] 1])}]
        }
      }
    }
  }
}
lassign [clock_sinks clk] registers macros
foreach corner $corners {
  set register_mean [mean [lmap pin $registers {clock_arrival $pin clk $corner}]]
  set leads [lmap pin $macros {expr {$register_mean - [clock_arrival $pin clk $corner]}}]
  puts $stream [format "SRAM lead at %s: %.3f to %.3f ns" $corner [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}
puts $stream [format "latest clock arrival at %s: %.3f ns (limit %.1f)" $slow $worst_late $insertion_delay_limit]
puts $stream "regions: [llength $region_roots], delay buffers [llength $delay_buffers]; clock nets split for fanout: $split"
foreach name [dict keys $region_mean] {
  puts $stream [format "region %-16s registers %5d mean %.3f ns" $name [llength [dict get $region_pins $name]] [mean [lmap pin [dict get $region_pins $name] {clock_arrival $pin clk $slow}]]]
}
utl::redirectStringBegin
report_clock_skew
set skew [utl::redirectStringEnd]
puts $stream "\nSkew between registers on a common path, clock gates included\n$skew"
close $stream

set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $hold_cells [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
set stream [open $build/reports/clock_tree.rpt a]
puts $stream [format "\nHold repair: %d cells, %.0f um2, %.2f %% of the standard cell area (%.0f um2)" \
  [dict size $hold_cells] $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
close $stream

lassign [lead] least most
if {$least < $lead_low || $most > $lead_high} {
  error [format "SRAM lead %.3f to %.3f ns at %s is outside %.1f to %.1f ns" $least $most $slow $lead_low $lead_high]
}
if {$worst_late > $insertion_delay_limit} {
  error [format "clock arrives %.3f ns late at %s, over the %.1f ns limit" $worst_late $slow $insertion_delay_limit]
}
