# Settings of the ECO stages on the routed release database

source flow/settings.tcl

set build build/eco/layout
file mkdir $build/reports $build/logs

# release and new design
set release_db build/layout/final.odb
set release_netlist build/synth/carrier_recovery.v
set eco_netlist build/eco/synth/carrier_recovery.v
if {[info exists ::env(ECO_NETLIST)]} {
  set eco_netlist $::env(ECO_NETLIST)
}
set approved_file build/cells/approved.txt

# netlist patch
set cone_helper [list python3 scripts/eco_cones.py --liberty [lindex $slow_libs 0] --lef $cell_lef --lef $sram_lef]
# scan_out is driven by the chains' output gates in the database and tied
# low in a synthesized netlist, so the comparison leaves it out.
set eco_ignored_ports {scan_out}
set scan_tie_cell {sg13g2_tielo L_LO}
# goal for the cells that the patch adds, as a share of the release's cells
set eco_cell_goal 0.01

# Runs the cone helper with its output in the log, and stops the stage if it fails.
proc run_cone_helper {args} {
  set failed [catch {exec {*}$::cone_helper {*}$args 2>@1} output]
  puts $output
  if {$failed} {
    error "cone helper failed: [lindex [split [string trim $output] \n] end]"
  }
}
