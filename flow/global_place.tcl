# Global placement, timing-driven

source flow/settings.tcl
read_views
read_db $build/grid.odb
read_timing
read_dont_use

set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $placement_adjustment

global_placement -timing_driven -density $place_density

save_stage global_place
