# The input ports class ends at the output registers, which no input reaches
# in one cycle.
# expect: class input_ports: no setup path
s|to {get_pins sample_\*/D}|to {get_pins u_output_derotator.out_*/D}|
