# Router options that OpenROAD lacks, read by flow/settings.tcl through LAYOUT_HOOKS

# The tree builder trades skew for slack unless the skew is bounded.
proc tree_options {} {
  return [list -max_skew $::clock_max_skew]
}
