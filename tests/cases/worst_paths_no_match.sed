# The NCO class names a register that the netlist does not have.
# expect: class nco_phase: -to \[get_pins u_input_derotator.phaze\*/D\] matches nothing
s|to {get_pins u_input_derotator\.phase\*/D}|to {get_pins u_input_derotator.phaze*/D}|
