# Power grid: Metal1 rails, Metal5 straps east-west, TopMetal1 straps north-south

source flow/settings.tcl
read_views
read_db $build/scan_swap.odb

# supply nets
# The SRAM's periphery (VDD!) and array (VDDARRAY!) supplies both go to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 strap pairs
# Each pair is 14.6 um wide, so one fits the channel between the macro columns.
# The pitch is the column pitch over eleven, which puts a pair in that channel
# and one in the east strip.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_x1 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend columns [expr {double([[$inst getBBox] xMin]) / $dbu}]
  }
}
set columns [lsort -real -unique $columns]
set macro_width [expr {double([[[ord::get_db] findMaster $sram_master] getWidth]) / $dbu}]
set gap_middle [expr {([lindex $columns 0] + $macro_width + [lindex $columns 1]) / 2}]
set top_pitch [expr {round(([lindex $columns 1] - [lindex $columns 0]) / 11.0 / 0.02) * 0.02}]
set top_width 2.2
set top_spacing 10.2
set pair [expr {2 * $top_width + $top_spacing}]
set top_offset [expr {fmod($gap_middle - $pair / 2 - $core_x1, $top_pitch)}]
set top_offset [expr {round($top_offset / 0.01) * 0.01}]
puts [format "TopMetal1 pairs every %.2f um from %.2f um" $top_pitch $top_offset]

# core grid
# TopMetal1 straps are the block's supply pins, and the Metal1 rails join them
# by via stacks where they cross. The Metal5 straps are centred between two
# rails, so none covers a rail of the other net where its stack has to pass.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths 5.0 -spacings 2.0 -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 60.48 -offset 1.89 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -spacing $top_spacing \
  -pitch $top_pitch -offset $top_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The macro's supply pins run north-south on Metal4 over its whole height,
# VDD! in the periphery band and VDDARRAY! over the array. Metal5 straps every
# 30 um cross both bands in either orientation.
define_pdn_grid -name $sram -macro -cells $sram_master -halo 2.0
add_pdn_stripe -grid $sram -layer Metal5 -width 2.2 -pitch 30.0 -offset 4.0
add_pdn_connect -grid $sram -layers {Metal4 Metal5}
add_pdn_connect -grid $sram -layers {Metal5 TopMetal1}

pdngen
global_connect

save_stage grid
