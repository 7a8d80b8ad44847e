# Scan: every flop becomes its scan twin
#
# This runs ahead of the power grid because the kit's own scan replacement
# crashes once the grid is built. The new SCD and SCE pins stay open until the
# chains are stitched after global placement.

source flow/settings.tcl
read_views
read_db $build/pins.odb

set db [ord::get_db]
set block [ord::get_db_block]
set twins [dict create {*}$scan_twin]

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} {
    continue
  }

  # The twin has two more pins, which odb's swapMaster refuses, so the flop
  # is rebuilt under its own name.
  set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name.scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *df* $master] && ![string match *sdf* $master]} {
    lappend left "[$inst getName] ($master)"
  }
}
if {[llength $left]} {
  error "flops without a scan twin: [join $left {, }]"
}
puts "scan flops: $swapped"

save_stage scan_swap
