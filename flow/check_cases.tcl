# Bad inputs for the layout checks: each case breaks one thing in the placed
# design or in a copy of the constraints, and the checks must stop on it

source flow/settings.tcl
set case $::env(LAYOUT_CASE)
file mkdir $build/reports/cases
read_views
read_db $build/detail_place.odb

set block [ord::get_db_block]
set bank0 [$block findInst u_slot_buffer.u_bank0.u_macro]
set bank1 [$block findInst u_slot_buffer.u_bank1.u_macro]
if {$bank0 eq "NULL" || $bank1 eq "NULL"} {
  error "banks 0 and 1 not found"
}

proc edit_constraints {pattern replacement} {
  set stream [open $::sdc_file]
  set text [read $stream]
  close $stream
  if {[regsub -all -line $pattern $text $replacement text] == 0} {
    error "$::case: the edit matched nothing in $::sdc_file"
  }
  set ::sdc_file $::build/reports/cases/$::case.sdc
  set stream [open $::sdc_file w]
  puts -nonewline $stream $text
  close $stream
}

set legal 1
switch $case {
  unmatched_name {
    edit_constraints {\{reg_ack reg_rdata\*\}} {{reg_ack reg_data*}}
    set expect {names match nothing}
  }
  unconstrained_endpoint {
    edit_constraints {^set_output_delay .*\{reg_ack reg_rdata\*\}.*$} {}
    set expect {timing: unconstrained endpoints?: reg_ack}
  }
  macro_overlap {
    lassign [$bank0 getLocation] x y
    $bank1 setPlacementStatus PLACED
    $bank1 setLocation [expr {$x + 100000}] [expr {$y + 20000}]
    $bank1 setPlacementStatus FIRM
    set expect {macro u_slot_buffer.u_bank1.u_macro: overlaps u_slot_buffer.u_bank0.u_macro.*\nplacement: DPL-0033}
  }
  supply_pin {
    [$bank0 findITerm VDDARRAY!] disconnect
    set expect {supply: u_slot_buffer.u_bank0.u_macro/VDDARRAY! is not on VDD}
  }
  supply_grid - supply_grid_unplaced {
    # The vias from the macro grid's straps down to the bank's supply pins go.
    set box [$bank0 getBBox]
    set removed 0
    foreach wire [[$block findNet VDD] getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia] && [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
            [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
          odb::dbSBox_destroy $shape
          incr removed
        }
      }
    }
    if {$removed == 0} {
      error "$case: no via over bank 0"
    }
    set legal [expr {$case eq "supply_grid"}]
    set expect {supply: VDD is not in one piece}
  }
  default {
    error "unknown case $case"
  }
}

file delete $build/reports/cases/${case}_checks.rpt
if {![catch {read_timing; check_layout cases/$case $legal} message]} {
  error "$case: the checks passed a bad input"
}
set faults ""
if {[file exists $build/reports/cases/${case}_checks.rpt]} {
  set stream [open $build/reports/cases/${case}_checks.rpt]
  set faults [read $stream]
  close $stream
}
if {![regexp $expect "$message\n$faults"]} {
  error "$case: the checks stopped for another reason: $message"
}
puts "$case: fails as it should ($message)"
