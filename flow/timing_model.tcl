# Timing view of the routed block in one mode at one corner, in a session of
# that corner alone, since with several loaded the fast view gets the slow
# corner's clock-to-output

source flow/views.tcl
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
read_block $corner $mode
set view $views/${design}_${mode}_$corner.lib

# Setup and hold margin of every input arc, the worst over the paths from the
# port, by check, edge at the port and capturing clock, as the tool writes it
# and as the view holds it. The tool credits the clock tree's insertion delay
# even on a bound that ignores it, as at the resets, so the view's margin there
# is the inner path and the check alone. Paths that end on no clock have no
# arc.
proc input_margins {} {
  set margins {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach check {setup hold} delay {max min} {
      foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_from $port -path_delay $delay \
          -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach end $ends {
          if {[$end target_clk] eq "NULL"} {
            continue
          }
          if {![$end is_check] && ![$end is_path_delay] && ![$end is_gated_clock]} {
            error "$name: a path to [get_full_name [get_property $end endpoint]] that the view cannot hold"
          }
          set points [get_property $end points]
          set inner [expr {[$end data_arrival_time] * 1e9 - [get_property [lindex $points 0] arrival]}]
          set latency [expr {[$end target_clk_delay] * 1e9}]
          set margin [expr {[$end margin] * 1e9}]
          if {$check eq "setup"} {
            set written [expr {$inner - $latency + $margin}]
            set held [expr {[$end is_path_delay] ? $inner + $margin : $written}]
          } else {
            if {[$end is_path_delay]} {
              error "$name: a minimum delay to [get_full_name [get_property $end endpoint]] that the view cannot hold"
            }
            set written [expr {$latency - $inner + $margin}]
            set held $written
          }
          set key [list $name $check $edge [get_name [$end target_clk]]]
          if {[dict exists $margins $key]} {
            lassign [dict get $margins $key] worst_written worst_held
            set written [expr {max($written, $worst_written)}]
            set held [expr {max($held, $worst_held)}]
          }
          dict set margins $key [list $written $held]
        }
      }
    }
  }
  return $margins
}

# Latest less earliest change of every output with a clock, by its edge. The
# tool writes the latest change alone. A path end is freed by the next search,
# so its figures are taken at once.
proc output_spreads {} {
  set spreads {}
  foreach port [all_outputs] {
    set spread {}
    foreach edge {rise fall} {
      set arrivals {}
      foreach delay {max min} {
        set end [find_timing_paths -${edge}_to $port -path_delay $delay]
        if {$end ne "" && [$end target_clk] ne "NULL"} {
          lappend arrivals [expr {[$end data_arrival_time] * 1e9}]
        }
      }
      if {[llength $arrivals] == 2} {
        dict set spread $edge [expr {[lindex $arrivals 0] - [lindex $arrivals 1]}]
      }
    }
    if {[dict size $spread]} {
      dict set spreads [get_full_name $port] $spread
    }
  }
  return $spreads
}

# The tool leaves the session's derates out of every arc it writes, and an
# arc to an output takes some of them after all if the timing was updated
# before. The view is therefore written first, without derates, and its setup
# and hold values are then replaced by the margins with the block's derates.
# The clock-to-output arcs stay without derates, and the chip applies the
# block's to them.
set stream [open $sdc_file]
set derates [regexp -all -inline -line {^set_timing_derate .*$} [read $stream]]
close $stream
if {![llength $derates]} {
  error "$sdc_file: no derates"
}
unset_timing_derate
write_timing_model -library_name ${design}_${mode}_$corner $view
set nominal [input_margins]
set early [output_spreads]
foreach derate $derates {
  eval $derate
}
set derated [input_margins]

# clocks by their pins
set clock_pins {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    dict set clock_pins [get_full_name $pin] [get_name $clock]
  }
}

# setup and hold values
# Each value the tool wrote must be the nominal margin found above, to half a
# picosecond, before the derated margin replaces it.
set stream [open $view]
set lines [split [read $stream] \n]
close $stream
set replaced {}
set pin ""
set check ""
set edge ""
set out {}
foreach line $lines {
  if {[regexp {^\s*pin\("(.*)"\) \{$} $line -> pin]} {
    set check ""
  } elseif {[regexp {^\s*related_pin : "(.*)";$} $line -> related]} {
    set check ""
  } elseif {[regexp {^\s*timing_type : (\w+);$} $line -> type]} {
    set check ""
    if {[regexp {^(setup|hold)_(\w+)$} $type -> check sense]} {
      if {$sense ne "rising" || ![dict exists $clock_pins $related]} {
        error "$view: $pin has a $type arc on $related"
      }
    }
  } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint\(scalar\) \{$} $line -> edge]} {
  } elseif {$check ne "" && $edge ne "" && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail]} {
    set key [list $pin $check $edge [dict get $clock_pins $related]]
    if {![dict exists $nominal $key] || ![dict exists $derated $key]} {
      error "$view: no margin found for the $check arc of $pin ($edge, $related)"
    }
    if {abs($value - [lindex [dict get $nominal $key] 0]) > 0.0005} {
      error "$view: the $check arc of $pin ($edge) is $value ns, the margin found [lindex [dict get $nominal $key] 0] ns"
    }
    set line [format "%s%.5f%s" $head [lindex [dict get $derated $key] 1] $tail]
    dict set replaced $key 1
    set edge ""
  }
  lappend out $line
}
foreach key [lsort -unique [concat [dict keys $nominal] [dict keys $derated]]] {
  if {![dict exists $replaced $key]} {
    error "$view: no arc for the margin of [join $key {, }]"
  }
}

# earliest clock-to-output
# Where an output's earliest change comes over half a picosecond before its
# latest, two arcs are added beside the tool's: one as written and one with the
# earliest change, each on the condition that the inputs are held as in this
# mode. The timer takes the latest arc for setup and the earliest for hold. It
# keeps one arc for a pair of pins and a condition, so the two conditions name
# the same inputs in opposite orders, and under the case analysis of the mode
# it drops the arc without a condition. That is the case at scan_out in the
# shift mode, where the timer takes the earliest slew out of the and gate from
# its held input.
set held {}
foreach port [all_inputs] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value in {0 1}} {
    lappend held [expr {$value ? "" : "!"}][get_full_name $port]
  }
}

proc conditioned {group condition {spread {}}} {
  set copy {}
  set table ""
  foreach line $group {
    regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
    if {[dict size $spread] && $table in {cell_rise cell_fall} && [regexp {^(\s*values\(")(.*)("\);)$} $line -> head values tail]} {
      set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
      set shift [expr {[dict exists $spread $edge] ? [dict get $spread $edge] : 0}]
      set line $head[join [lmap value [split $values ,] {format %.5f [expr {$value - $shift}]}] ,]$tail
    }
    lappend copy $line
    if {[regexp {^\s*timing_type : } $line]} {
      lappend copy "        when : \"[join $condition { & }]\";"
    }
  }
  return $copy
}

set lines $out
set out {}
set group {}
set added {}
foreach line $lines {
  if {[regexp {^\s*pin\("(.*)"\) \{$} $line -> pin]} {
  } elseif {$line eq "      timing() \{" && ![llength $group]} {
    set group [list $line]
    continue
  } elseif {[llength $group]} {
    lappend group $line
    if {$line ne "      \}"} {
      continue
    }
    lappend out {*}$group
    set spread [expr {[dict exists $early $pin] ? [dict get $early $pin] : {}}]
    if {[lsearch -regexp $group {timing_type : (rising|falling)_edge;}] >= 0
        && [tcl::mathfunc::max 0 {*}[dict values $spread]] > 0.0005} {
      if {[llength $held] < 2} {
        error "$view: $pin changes up to [join [dict values $spread] { and }] ns before its latest change, and fewer than two inputs are held for the conditions"
      }
      lappend out {*}[conditioned $group $held] {*}[conditioned $group [lreverse $held] $spread]
      lappend added $pin
    }
    set group {}
    continue
  }
  lappend out $line
}

set stream [open $view w]
puts -nonewline $stream [join $out \n]
close $stream
puts "$view: [dict size $replaced] setup and hold values with the block's derates, [llength $added] earliest clock-to-output arcs"
