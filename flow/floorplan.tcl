# Floorplan: core outline, macros, halos and tracks

source flow/settings.tcl
read_views
read_verilog $netlist
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# utilization of the scan-inserted netlist
set twins [dict create {*}$scan_twin]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $twins [$master getName]]} {
    set master [$db findMaster [dict get $twins [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set gate [$db findMaster $scan_out_gate]
set gate_area [expr {double([$gate getWidth]) * [$gate getHeight] / $dbu / $dbu}]
set cell_area [expr {$cell_area + ($clk_chains + 1) * $gate_area}]

set site [[$db findMaster sg13g2_inv_1] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

set report [open $build/reports/floorplan.rpt w]
puts $report [format "cell area (scan flops, scan outputs) %.0f um2" $cell_area]
puts $report [format "macro area %.0f um2 in %d macros" $macro_area [llength $macros]]
puts $report [format "core %.2f x %.2f um, %.3f mm2" $core_width $core_height [expr {$core_width * $core_height / 1e6}]]
puts $report [format "starting utilization %.1f %%" [expr {100 * $utilization}]]
close $report
puts [format "core %.2f x %.2f um, starting utilization %.1f %%" $core_width $core_height [expr {100 * $utilization}]]

# The margins are whole sites and whole tracks, so rows, cell pins and tracks share one grid.
set core_x1 $core_margin_x
set core_y1 $core_margin_y
set core_x2 [expr {$core_x1 + $core_width}]
set core_y2 [expr {$core_y1 + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_x2 + $core_margin_x}] [expr {$core_y2 + $core_margin_y}]] \
  -core_area [list $core_x1 $core_y1 $core_x2 $core_y2]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# macro slots
# Bank b sits in channel b/4 (south, north), column (b mod 4)/2 from the west,
# below the channel for even b and above it for odd b. Rows 0 and 2 are
# mirrored so that every bank's pins face its channel.
if {[llength $macros] != 8} {
  error "expected 8 macros of $sram_master, found [llength $macros]"
}
set macro_width [expr {double([[$db findMaster $sram_master] getWidth]) / $dbu}]
set macro_height [expr {double([[$db findMaster $sram_master] getHeight]) / $dbu}]
# The column gap starts and ends on the global router's gcell grid. A gcell
# shared between a macro and the gap keeps only a few of its vertical tracks,
# and nets that hug the macro's edge there overflowed it by a track.
set gcell_size [expr {15 * 0.48}]
set column_x1 [expr {floor(($core_x2 - $macro_east_strip - $macro_width) / $gcell_size) * $gcell_size}]
set gap_x1 [expr {$column_x1 - ceil($macro_column_gap / $gcell_size) * $gcell_size}]
set column_x0 [expr {floor(($gap_x1 - $macro_width) / $site_width) * $site_width}]
# The back-to-back pair keeps at least the kit's 1.8 um of PWell between the two
# macros' NWells (rule NW.b1), which a gap of one row's remainder (1.44 um) broke.
set pair_well_gap 1.8
set pair_pitch [expr {ceil(($macro_height + $pair_well_gap) / $row_height) * $row_height}]
set pair_height [expr {$pair_pitch + $macro_height}]
set channel [expr {($core_height - 2 * $macro_height - $pair_height) / 2}]
set row_y0 $core_y1
set row_y1 [expr {$core_y1 + round(($macro_height + $channel) / $row_height) * $row_height}]
set row_y2 [expr {$row_y1 + $pair_pitch}]
set row_y3 [expr {$core_y2 - $macro_height}]
puts [format "macro channels %.1f and %.1f um" [expr {$row_y1 - $row_y0 - $macro_height}] [expr {$row_y3 - $row_y2 - $macro_height}]]

set pin_side {}
foreach inst $macros {
  if {![regexp {(\d+)} [$inst getName] -> bank]} {
    error "no bank number in [$inst getName]"
  }
  set row [expr {2 * ($bank / 4) + $bank % 2}]
  set x [expr {($bank % 4) / 2 ? $column_x1 : $column_x0}]
  set y [set row_y$row]
  set orient [expr {$row % 2 ? "R0" : "MX"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend pin_side [list $x $y $row]
}

proc block_placement {x1 y1 x2 y2 {soft 0}} {
  set dbu $::dbu
  set blockage [odb::dbBlockage_create $::block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  if {$soft} {
    $blockage setSoft
  }
}

# halos
# Rows stop a few microns short of every macro. On the pin side a wider
# strip stays free of cells, so the router has room to reach the Metal2 pins.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach slot $pin_side {
  lassign $slot x y row
  set x1 [expr {$x - $macro_halo}]
  set x2 [expr {$x + $macro_width + $macro_halo}]
  if {$row % 2} {
    block_placement $x1 [expr {$y - $macro_halo_pins}] $x2 $y
  } else {
    block_placement $x1 [expr {$y + $macro_height}] $x2 [expr {$y + $macro_height + $macro_halo_pins}]
  }
}

# column gap
# Only Metal2 and Metal4 cross between the channels here, so no cells stand in
# the gap beside the macros. Soft blockages keep the placer from crowding the
# mouths where the gap opens into a channel.
set gap_x1 [expr {$column_x0 + $macro_width}]
set gap_x2 $column_x1
set gap_mouth 40.0
foreach {y1 y2} [list $row_y0 [expr {$row_y0 + $macro_height}] \
                     $row_y1 [expr {$row_y2 + $macro_height}] \
                     $row_y3 $core_y2] {
  block_placement $gap_x1 $y1 $gap_x2 $y2
}
foreach {y1 y2} [list [expr {$row_y0 + $macro_height}] [expr {$row_y0 + $macro_height + $gap_mouth}] \
                     [expr {$row_y1 - $gap_mouth}] $row_y1 \
                     [expr {$row_y2 + $macro_height}] [expr {$row_y2 + $macro_height + $gap_mouth}] \
                     [expr {$row_y3 - $gap_mouth}] $row_y3] {
  block_placement $gap_x1 $y1 $gap_x2 $y2 1
}

save_stage floorplan
