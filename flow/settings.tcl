# Layout settings shared by every stage

set design carrier_recovery
set build build/layout
set netlist build/synth/carrier_recovery.v
if {[info exists ::env(LAYOUT_NETLIST)]} {
  set netlist $::env(LAYOUT_NETLIST)
}
set sdc_file constraints/func.sdc
if {[info exists ::env(LAYOUT_SDC)]} {
  set sdc_file $::env(LAYOUT_SDC)
}
set dont_use_file build/cells/dont_use.txt
file mkdir $build/reports

# kit views
# Sign-off reads the kit through the open flow's copy of its views, whose
# technology LEF names the generated vias differently, so the layout is made
# from the same files.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram sram
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_lef $platform/lef/$sram_master.lef
# The open flow's SRAM Liberty writes the output pins' load limit as a bare
# 6.4e-14, which reads as no load at all in pF. The kit's own file, equal but
# for that line, gives 0.064 pF as sign-off reads it.
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set slow_libs [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_libs/${sram_master}_slow_1p08V_125C.lib]
# The SRAM has no fast view at -40 C, so its -55 C view stands in.
set fast_libs [list \
  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_libs/${sram_master}_fast_1p32V_m55C.lib]
set corner_libs [dict create slow_1p08V_125C $slow_libs fast_1p32V_m40C $fast_libs]
set corners [dict keys $corner_libs]
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# Each corner's wire capacitance is the nominal extraction's scaled by its
# factor, as at sign-off.
set rc_scale [dict create slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88]

# floorplan
set core_utilization 0.53
set core_aspect 1.6

# The outline was sized from the scan netlist at RTL freeze (53%, 1.6:1) and is
# now fixed, so later netlists only move the utilization.
set core_width 2391.36
set core_height 1496.88
set core_margin_x 21.12
set core_margin_y 22.68
set macro_east_strip 100.0
set macro_column_gap 40.0
set macro_halo_pins 12.0
set macro_halo 3.0

# routing
set signal_layers Metal2-Metal5
set pin_layer Metal3
set placement_adjustment 0.3

# placement
set place_density 0.65

# clock tree
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set buffer_pattern sg13g2_buf_*
set clock_cluster_size 8
set clock_max_fanout 8
# The skew bound keeps the tree builder from trading skew for slack, which
# would undo the balance that the SRAM lead is measured against.
set clock_max_skew 0.15
set clock_trunk_layers Metal4-Metal5
set clock_trunk_rule {Metal4:Metal5 *2}
set clock_gate_master sg13g2_slgcp_1
set clock_gate_offset 4.8
set sram_clock_buffer sg13g2_buf_16
set sram_lead {0.8 1.0}
set clock_delay_buffer sg13g2_buf_2
# one stage's delay at the slow corner, until a stage has been measured
set clock_delay_step 0.1
set clock_branch_buffer sg13g2_buf_16
set clock_region_buffer sg13g2_buf_8
# Macros closer than this share a row, and a region root stands this far
# inside its channel.
set clock_region_gap 20
set clock_region_inset 20
set clock_delay_stages_max 16
set insertion_delay_limit 2.7
set setup_margin 0.05
# Sign-off reads the slow corner with 12% more wire capacitance than the
# nominal extraction, and estimates fall short of both, so slew and load
# repair keep a fifth of each limit in hand.
set design_margin 20
set hold_margin 0.1
# The routed design is timed on sign-off's own extraction, so the ECO needs
# only a small hold margin. The full one there padded hundreds of ends that
# already met hold.
set eco_hold_margin 0.02
set hold_pattern hold*
set hold_buffer_percent 10
set rebuffer_pattern rebuffer*
set rebuffer_chain_limit 6

# global route
# Metal1 serves the cells' pins only. The adjustments hold back most on
# Metal2, which the cells' pins crowd.
set route_layer_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set route_setup_limit -0.15
# Repair on the routes keeps a full nanosecond of setup slack in hand. Below
# that, which paths a slew repair happened to upsize decided the block's slack
# (0.66 to 1.23 ns at global route on otherwise equal layouts).
set route_setup_margin 1.0
set route_extra_iterations 200

# detailed route and fill
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_iterations 64

# scan
set clk_chains 8
set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_out_gate sg13g2_and2_1

# Without corners only the slow libraries are read. With corners, each is
# defined and gets its own libraries.
proc read_views {{corners {}}} {
  foreach lef [list $::tech_lef $::cell_lef $::sram_lef] {
    read_lef $lef
  }
  if {[llength $corners] == 0} {
    foreach lib $::slow_libs {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $::corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Options that only some routers take come from the hook file named in
# LAYOUT_HOOKS, which redefines these procedures.
proc tree_options {} {
  return {}
}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

# Every step that may add or resize cells reads the approved list first.
proc read_dont_use {} {
  if {![file exists $::dont_use_file]} {
    error "approved cell list missing: $::dont_use_file"
  }
  set patterns {}
  set stream [open $::dont_use_file]
  foreach line [split [read $stream] \n] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line ne ""} {
      lappend patterns {*}$line
    }
  }
  close $stream
  if {[llength $patterns] == 0} {
    error "approved cell list names no cell to leave out: $::dont_use_file"
  }
  set_dont_use $patterns
}

# The constraints leave scan_en free when scan_en_free is set, so that the
# shift paths are timed and repaired too. Held at 0 it gives the functional
# paths alone. The timer only warns of a name that matches nothing, which the
# flow takes as an error.
proc read_timing {{scan_en_free 1}} {
  if {![file exists $::sdc_file]} {
    error "constraints missing: $::sdc_file"
  }
  set ::scan_en_free $scan_en_free
  utl::teeStringBegin
  set failed [catch {read_sdc $::sdc_file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error $message
  }
  set unmatched [regexp -all -inline -line {^.*WARNING STA-.* not found\.$} $log]
  if {[llength $unmatched]} {
    error "$::sdc_file: [llength $unmatched] names match nothing"
  }
  source $::platform/setRC.tcl
}

# Ports without an input delay, each bounded by a set_max_delay of its own.
set asynchronous_inputs {rst_n reg_rst_n}

# Checks from global placement on, each of which stops the stage: every
# endpoint constrained, macros placed legally, every supply pin on its net and
# the grid in one piece. Cells are legal only after detailed placement, so
# before it (legal 0) the placer's check waits and the grid is checked without
# the cells' rails.
proc check_layout {stage legal} {
  set block [ord::get_db_block]
  set faults {}

  # constraints
  utl::redirectStringBegin
  check_setup -verbose
  set report [utl::redirectStringEnd]
  puts -nonewline $report
  set group ""
  foreach line [split $report \n] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> group]} {
      continue
    }
    set name [string trim $line]
    if {$name eq "" || [regexp {^\[(INFO|WARNING) } $name]} {
      continue
    }
    if {[string match "*missing set_input_delay" $group] && $name in $::asynchronous_inputs} {
      continue
    }
    lappend faults "timing: $group: $name"
  }

  # macros
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      lappend faults "macro $name: not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "macro $name: outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "macro $name: off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "macro $name: overlaps [$other getName]"
      }
    }
  }
  if {$legal && [catch {check_placement -verbose} message]} {
    lappend faults "placement: $message"
  }

  # supplies
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set supply [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $supply} {
        lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $supply"
      }
    }
  }
  set options [expr {$legal ? {} : {-floorplanning}}]
  foreach net {VDD VSS} {
    set errors $::build/reports/${stage}_grid_$net.rpt
    file delete $errors
    if {[catch {check_power_grid -net $net -error_file $errors {*}$options} message]} {
      lappend faults "supply: $net is not in one piece ($message, $errors)"
    }
  }

  set stream [open $::build/reports/${stage}_checks.rpt w]
  puts $stream "$stage: [llength $faults] faults"
  foreach fault $faults {
    puts $stream $fault
  }
  close $stream
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
      puts "FAULT $fault"
    }
    error "$stage: [llength $faults] faults, listed in $::build/reports/${stage}_checks.rpt"
  }
  puts "$stage: timing setup, macros and supplies checked"
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

# Slack at each corner, and the worst paths and limits, for a stage report.
proc report_stage_timing {stage} {
  set reports $::build/reports
  set stream [open $reports/${stage}_timing.rpt w]
  puts $stream [format "%-18s %12s %12s %12s %12s" corner "setup slack" "setup TNS" "hold slack" "hold TNS"]
  foreach corner $::corners {
    puts $stream [format "%-18s %12.3f %12.3f %12.3f %12.3f" $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  close $stream
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
  set stream [open $reports/${stage}_timing.rpt]
  puts -nonewline [read $stream]
  close $stream
}

# Setup repair can string long chains of buffers on a side path and then
# fail on it. Chains over the limit go again, those of single-load buffers
# that it named as its own. remove_buffers with no names
# would strip every buffer, the clock tree too, so it is only called with some.
proc remove_rebuffer_chains {limit} {
  set block [ord::get_db_block]
  set single_load {}
  foreach inst [$block getInsts] {
    if {![string match $::rebuffer_pattern [$inst getName]] || ![string match $::buffer_pattern [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        set sinks {}
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            lappend sinks [$load getInst]
          }
        }
        if {[llength $sinks] == 1 && [llength [$net getBTerms]] == 0} {
          dict set single_load $inst [lindex $sinks 0]
        }
      }
    }
  }
  set fed {}
  dict for {inst next} $single_load {
    dict set fed $next 1
  }
  set names {}
  set chains 0
  dict for {inst next} $single_load {
    if {[dict exists $fed $inst]} {
      continue
    }
    set chain [list $inst]
    while {[dict exists $single_load $inst] && [dict exists $single_load [dict get $single_load $inst]]} {
      set inst [dict get $single_load $inst]
      lappend chain $inst
    }
    if {[llength $chain] > $limit} {
      lappend names {*}[lmap item $chain {$item getName}]
      incr chains
    }
  }
  puts "rebuffer chains over $limit cells: $chains, [llength $names] cells"
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  return [llength $names]
}

# Markers in a report of the router's (congestion or DRC), one for each
# "violation type" line. A missing report means none only where the router
# writes it for markers alone.
proc count_markers {report {missing_means_none 0}} {
  if {![file exists $report]} {
    if {$missing_means_none} {
      return 0
    }
    error "no report $report"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  return [regexp -all -line {^\s*violation type:} $text]
}

# Routed parasitics come from OpenROAD's extraction with the kit's rules
# (LAYOUT_EXTRACTOR runs flow/extract.tcl on the stage's DEF), the extraction
# that sign-off runs. The router's own reads about half the wire resistance,
# which hid 0.1 ns of hold at the SRAM inputs.
proc read_routed_parasitics {stage} {
  if {![info exists ::env(LAYOUT_EXTRACTOR)] || $::env(LAYOUT_EXTRACTOR) eq ""} {
    error "LAYOUT_EXTRACTOR names no program for the extraction"
  }
  set ::env(EXTRACT_DEF) $::build/$stage.def
  set ::env(EXTRACT_STEM) $::build/$stage
  foreach corner $::corners {
    file delete $::build/${stage}_$corner.spef
  }
  exec {*}$::env(LAYOUT_EXTRACTOR) flow/extract.tcl > $::build/logs/${stage}_extract.log 2>@1
  foreach corner $::corners {
    if {![file exists $::build/${stage}_$corner.spef]} {
      error "extraction wrote no parasitics for $corner, see $::build/logs/${stage}_extract.log"
    }
    read_spef -corner $corner $::build/${stage}_$corner.spef
  }
}
