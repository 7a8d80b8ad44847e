# Timing view of the routed block at one corner, in a session of that corner
# alone, since with several loaded the fast view gets the slow corner's
# clock-to-output

source flow/views.tcl
set corner $::env(VIEW_CORNER)
read_block $corner

# The view leaves out the derates, as the chip applies its own to the view's
# arcs. Derates in the session reached the clock-to-output arcs only when the
# timing had been updated before the view was written.
unset_timing_derate

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
