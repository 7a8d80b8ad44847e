# The out_pilot flop of the netlist loses its reset, so out_pilot stays
# unknown until the first symbol leaves. Applied to the netlist.
# expect: unknown control output
/u_output_derotator\.out_pilot\$_DFFE/,/;/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
