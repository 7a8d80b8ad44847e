# Integration constraints from the layout's: without driving cells, which the
# chip sets and which the timing view would count into every arc, and with the
# budgets on the plain clocks, since the chip has no layout to find the
# registers' mean arrival in.
/^set_driving_cell /d
/^source \/opt\/signoff\/sdc\.tcl$/d
s/^set \([a-z_]*\) \[at_mean_arrival \([a-z_]*\)\]$/set \1 {-clock \2}/
s/^# drivers and loads$/# loads/
