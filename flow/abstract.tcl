# Abstract LEF of the routed block

source flow/views.tcl
read_db $build/final.odb

# Every layer up to TopMetal1 is blocked over the whole block, SRAMs included,
# so the chip routes across it on TopMetal2 alone and meets the supply pins
# there.
write_abstract_lef -bloat_occupied_layers $views/abstract.lef
