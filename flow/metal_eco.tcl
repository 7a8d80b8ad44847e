# Metal-only ECO: a netlist patch on spare cells of release 1.2's routed
# database, routed again on metal and via layers alone

source flow/settings.tcl

set build build/metal/layout
if {[info exists ::env(METAL_LAYOUT_DIR)]} {
  set build $::env(METAL_LAYOUT_DIR)
}
file mkdir $build/reports $build/logs
set reports $build/reports

set release_db build/grade/root/build/layout/final.odb
if {[info exists ::env(METAL_RELEASE_DB)]} {
  set release_db $::env(METAL_RELEASE_DB)
}
set release_def [file rootname $release_db].def
if {![info exists ::env(METAL_PATCH)] || $::env(METAL_PATCH) eq ""} {
  error "METAL_PATCH names no patch file"
}
set patch_file $::env(METAL_PATCH)
foreach path [list $release_db $release_def $patch_file] {
  if {![file exists $path]} {
    error "missing: $path"
  }
}

read_views $corners
read_db $release_db
set ::clock_tree_built 1
read_timing

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
lassign [split $signal_layers -] bottom_layer top_layer

# release cells
# Fill cells count too: the base layers must stay exactly as they are.
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}
set release_places [cell_places]

# patch
# Names may be given as in the DEF or the database (brackets escaped) or as in
# the Verilog netlist (a leading backslash, brackets bare).
proc db_name {name} {
  set bare [string map {\\[ [ \\] ]} [regsub {^\\} $name {}]]
  return [string map {[ \\[ ] \\]} $bare]
}

set edits {}
set stream [open $patch_file]
set number 0
while {[gets $stream line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
  if {[llength $words] == 0} {
    continue
  }
  lassign $words command inst_name pin_name net_name
  if {!(($command eq "connect" && [llength $words] == 4) || ($command eq "disconnect" && [llength $words] == 3))} {
    error "$patch_file:$number: cannot parse '[string trim $line]'"
  }
  set inst [$block findInst [db_name $inst_name]]
  if {$inst eq "NULL"} {
    error "$patch_file:$number: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "$patch_file:$number: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin_name"
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    error "$patch_file:$number: [$inst getName]/$pin_name is a supply pin"
  }
  lappend edits [list $number $command $inst $iterm $net_name]
}
close $stream
if {[llength $edits] == 0} {
  error "$patch_file: no change to apply"
}

# The spare cells and their tie nets are dont_touch, and odb refuses to
# connect or disconnect their pins (ODB-0369, ODB-0372). The marks come off
# for the edit and go back on before the database is saved.
global_route -start_incremental
set changed_nets [dict create]
set created {}
set released {}
set connects 0
set disconnects 0
foreach edit $edits {
  lassign $edit number command inst iterm net_name
  set old_net [$iterm getNet]
  foreach object [list $inst $old_net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend released $object
    }
  }
  if {$old_net ne "NULL"} {
    dict set changed_nets [$old_net getName] $old_net
    $iterm disconnect
  }
  if {$command eq "disconnect"} {
    incr disconnects
    continue
  }
  set net [$block findNet [db_name $net_name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [db_name $net_name]]
    lappend created [$net getName]
  } elseif {[$net isSpecial]} {
    error "$patch_file:$number: $net_name is a supply net"
  }
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend released $net
  }
  $iterm connect $net
  dict set changed_nets [$net getName] $net
  incr connects
}
puts "patch: [llength $edits] lines applied ($connects connect, $disconnects disconnect), [llength $created] nets created: [join $created {, }]"

# Every changed net has one driver at most, and a net that the patch left
# with loads alone would float.
set open_inputs {}
dict for {name net} $changed_nets {
  set drivers [llength [$net getBTerms]]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$drivers > 1} {
    error "patch: $name has $drivers drivers"
  }
  if {$drivers == 0 && $loads > 0} {
    error "patch: $name has loads but no driver"
  }
  if {$drivers + $loads == 0} {
    puts "patch: $name has no pin left"
  }
}
foreach edit $edits {
  lassign $edit number command inst iterm
  if {$command eq "disconnect" && [$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
    lappend open_inputs [$inst getName]/[[$iterm getMTerm] getName]
  }
}
if {[llength $open_inputs]} {
  puts "WARNING patch: inputs left open: [join $open_inputs {, }]"
}

# METAL_DRY_RUN=1 stops here, to check a patch in seconds.
if {[info exists ::env(METAL_DRY_RUN)] && $::env(METAL_DRY_RUN)} {
  puts "patch checked, nothing routed"
  exit
}

set stream [open $reports/metal_patched_nets.txt w]
puts $stream [join [lsort [dict keys $changed_nets]] \n]
close $stream

# route
foreach net [dict values $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets whose wires were removed: [dict size $changed_nets]"
file delete $reports/metal_route_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/metal_route_congestion.rpt
set overflow [count_markers $reports/metal_route_congestion.rpt 1]
if {$overflow} {
  error "metal_route: $overflow gcells over capacity, listed in $reports/metal_route_congestion.rpt"
}

# The router cures antennas with repeaters unless told to bridge, and
# repair_antennas adds diodes, so both are held to metal bridges here.
# repair_antennas runs without the release's margin, which would bridge over
# a hundred nets that pass the rule.
set route_options [list -droute_end_iter $route_iterations -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -bridge_antennas -verbose 1]
detailed_route -output_drc $reports/metal_route_drc.rpt {*}$route_options
set drc [count_markers $reports/metal_route_drc.rpt]
set antennas [check_antennas -report_file $reports/metal_route_antennas.rpt]
puts "metal_route: $drc DRC markers, $antennas antenna violations after the first route"
if {$antennas} {
  repair_antennas $antenna_diode -jumper_only
  detailed_route -output_drc $reports/metal_route_drc.rpt {*}$route_options
  set drc [count_markers $reports/metal_route_drc.rpt]
  set antennas [check_antennas -report_file $reports/metal_route_antennas.rpt]
  puts "metal_route: $drc DRC markers, $antennas antenna violations after bridges"
}
set opens [check_wiring]

foreach object $released {
  $object setDoNotTouch 1
}

# cells against the release
set differences {}
set places [cell_places]
dict for {name place} $release_places {
  if {![dict exists $places $name]} {
    lappend differences "removed $name"
  } elseif {[dict get $places $name] ne $place} {
    lappend differences "changed $name: $place -> [dict get $places $name]"
  }
}
dict for {name place} $places {
  if {![dict exists $release_places $name]} {
    lappend differences "added $name [lindex $place 0]"
  }
}
set stream [open $reports/metal_route_cells.rpt w]
puts $stream "cells added, removed, moved or changed against $release_db: [llength $differences]"
puts $stream [join $differences \n]
close $stream
if {[llength $differences]} {
  puts [join [lrange $differences 0 19] \n]
  error "metal_route: [llength $differences] cells added, removed, moved or changed, listed in $reports/metal_route_cells.rpt"
}
puts "metal_route: all [dict size $places] cells as in the release"

check_layout metal_route 1
save_stage route

# nets whose wiring changed
# Both DEFs come from the same writer, so a net that kept its wires reads
# exactly the same.
proc def_nets {path} {
  set nets [dict create]
  set stream [open $path]
  while {[gets $stream line] >= 0 && ![string match "NETS *" $line]} {}
  set name ""
  set text ""
  while {[gets $stream line] >= 0 && ![string match "END NETS*" $line]} {
    if {[regexp {^\s*- (\S+)} $line -> next]} {
      if {$name ne ""} {
        dict set nets $name $text
      }
      set name $next
      set text ""
    }
    append text $line \n
  }
  if {$name ne ""} {
    dict set nets $name $text
  }
  close $stream
  if {[dict size $nets] == 0} {
    error "$path: no nets read"
  }
  return $nets
}

set release_nets [def_nets $release_def]
set routed_nets [def_nets $build/route.def]
set rerouted {}
dict for {name text} $routed_nets {
  if {![dict exists $release_nets $name] || [dict get $release_nets $name] ne $text} {
    lappend rerouted $name
  }
}
set neighbours 0
foreach name $rerouted {
  if {![dict exists $changed_nets $name]} {
    incr neighbours
  }
}
set stream [open $reports/metal_rerouted_nets.txt w]
puts $stream [join $rerouted \n]
close $stream

set stream [open $reports/metal_route.rpt w]
puts $stream "release database: $release_db"
puts $stream "patch: $patch_file, [llength $edits] lines applied ($connects connect, $disconnects disconnect)"
puts $stream "nets created: [llength $created]"
puts $stream "nets whose pins changed: [dict size $changed_nets]"
puts $stream "nets whose wiring changed against the release DEF: [llength $rerouted], $neighbours of them neighbours"
puts $stream "cells added, removed, moved or changed: 0"
puts $stream "router DRC markers: $drc"
puts $stream "antenna violations: $antennas"
puts $stream "wiring faults: $opens"
close $stream
set stream [open $reports/metal_route.rpt]
puts -nonewline [read $stream]
close $stream
if {$drc || $antennas || $opens} {
  error "metal_route: $drc DRC markers, $antennas antenna violations and $opens wiring faults left"
}
