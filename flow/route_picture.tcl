# Picture of the routed layout for the documents

source flow/settings.tcl
foreach lef [list $tech_lef $cell_lef $sram_lef] {
  read_lef $lef
}
read_def $build/final.def

# Signal wiring on Metal2 to Metal5 over cell and macro outlines. The supply
# grid, fill cells and names are left out, and cuts would only add noise.
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT" || [$layer getName] in {Metal1 TopMetal1 TopMetal2}} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
lappend options -display_option {Nets/Power false}
lappend options -display_option {Nets/Ground false}
lappend options -display_option {Instances/Physical/Fill\ cell false}
lappend options -display_option {Misc/Instances/Names false}
save_image -width 1000 {*}$options $build/layout.png
