# Bad inputs for the ECO stages' own checks: each case breaks one thing in a
# copy of a stage's database, and the check must stop on it

source flow/eco_settings.tcl
source flow/eco_physical.tcl
set case $::env(ECO_CASE)
read_views
read_release_layout

proc new_flop {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_release_cell $inst] && [[$inst getMaster] getName] in [dict values [dict create {*}$::scan_twin]]} {
      return $inst
    }
  }
  error "$::case: no new scan flop"
}

switch $case {
  moved_release_cell {
    read_db $build/place.odb
    foreach inst [[ord::get_db_block] getInsts] {
      if {[in_release_place $inst] && ![[$inst getMaster] isBlock]} {
        break
      }
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 480}] $y
    set check {check_release_places cases/$case}
    set expect {release cells moved without a new size: 1,}
  }
  chain_gap {
    read_db $build/place.odb
    set flop [new_flop]
    [$flop findITerm SCD] disconnect
    set check {scan_chains}
    set expect {chain \d+: 0 scan inputs and 0 scan_out gates after \d+ flops}
  }
  chained_new_flop {
    read_db $build/place.odb
    set flop [new_flop]
    set check {scan_chains [list $flop]}
    set expect {stands in chain \d+ already}
  }
  cell_named_as_net {
    read_db $build/place.odb
    set flop [new_flop]
    odb::dbNet_create [ord::get_db_block] [$flop getName]
    set check {check_names cases/$case [list $flop]}
    set expect {1 cells share their name with a net}
  }
  unrouted_net {
    read_db $build/route.odb
    set net [[[new_flop] findITerm Q] getNet]
    odb::dbWire_destroy [$net getWire]
    set check {
      set faults [check_wiring]
      if {$faults} {
        error "$faults wiring faults"
      }
    }
    set expect {[1-9]\d* wiring faults}
  }
  default {
    error "unknown case $case"
  }
}

if {![catch $check message]} {
  error "$case: the check passed a bad input"
}
if {![regexp $expect $message]} {
  error "$case: the check stopped for another reason: $message"
}
puts "$case: fails as it should ($message)"
