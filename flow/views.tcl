# Settings of the hand-off views, and the routed block at one corner

source flow/settings.tcl
set views build/views

# The typical corner serves the views alone. Its parasitics are the nominal
# extraction, which the other corners scale.
dict set corner_libs typ_1p20V_25C [list \
  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_libs/${sram_master}_typ_1p20V_25C.lib]

# The routed netlist with one corner's libraries and parasitics, and the
# integration constraints of one mode with propagated clocks. A driver left
# without parasitics is an error unless nothing loads it, as with the SRAMs'
# unused data outputs.
proc read_block {corner mode} {
  foreach lef [list $::tech_lef $::cell_lef $::sram_lef] {
    read_lef $lef
  }
  foreach lib [dict get $::corner_libs $corner] {
    read_liberty $lib
  }
  read_verilog $::views/$::design.v
  link_design $::design
  set ::sdc_file $::views/${::design}_$mode.sdc
  read_timing 0
  set_propagated_clock [all_clocks]
  read_spef $::views/${::design}_$corner.spef

  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set report [utl::redirectStringEnd]
  set loaded 0
  foreach line [split $report \n] {
    set pin [get_pins -quiet [string trim $line]]
    if {$pin ne "" && [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]} {
      incr loaded
    }
  }
  if {$loaded || ![regexp {Found \d+ unannotated drivers} $report]} {
    puts $report
    error "$corner: $loaded loaded drivers without parasitics"
  }
}
