# Kit views, a layout and its parasitics, for the project's own checks in OpenROAD

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
array set stdcell_corner {slow slow_1p08V_125C typ typ_1p20V_25C}

# The SRAM Liberty is the kit's own, as in the layout flow, because the open
# flow's copy gives its outputs no load limit.
proc read_layout {corner def spef} {
  foreach path [list $def {*}[expr {$spef eq "" ? {} : [list $spef]}]] {
    if {![file exists $path]} {
      error "missing $path"
    }
  }
  read_lef $::platform/lef/sg13g2_tech.lef
  read_lef $::platform/lef/sg13g2_stdcell.lef
  read_lef $::platform/lef/$::sram_master.lef
  read_liberty $::platform/lib/sg13g2_stdcell_$::stdcell_corner($corner).lib
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${::sram_master}_$::stdcell_corner($corner).lib
  read_def $def
  read_sdc constraints/func.sdc
  source $::platform/setRC.tcl

  # parasitics
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$spef ne ""} {
    read_spef $spef
    return "extracted ($spef)"
  }
  estimate_parasitics -placement
  if {$routed} {
    return "estimated from placement, although the layout is routed (no SPEF given)"
  }
  return "estimated from placement"
}
