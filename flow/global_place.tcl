# Global placement, timing-driven

source flow/settings.tcl
read_views
read_db $build/grid.odb
read_dont_use

# Placement weights nets by the functional paths. With scan_en free, its paths
# to every SCE pin would take the weights, though they matter only in shift at
# 40 ns.
read_timing 0

set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $placement_adjustment

global_placement -timing_driven -density $place_density

save_stage global_place
