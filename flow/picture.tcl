# Placement picture for the documents

source flow/settings.tcl
foreach lef [list $tech_lef $cell_lef $sram_lef] {
  read_lef $lef
}
read_def $build/detail_place.def

# Cells and macros are drawn as outlines, with placement blockages and the
# pins on Metal3. Other layers, the supply grid and names are left out.
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT} || [$layer getName] eq $pin_layer} {
    continue
  }
  lappend options -display_option [list Layers/[$layer getName] false]
}
lappend options -display_option {Misc/Instances/Names false}
save_image -width 1000 {*}$options $build/placement.png
