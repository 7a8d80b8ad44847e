# The CORDIC's ninth step angle one unit small (41 to 40, one bit)
# file: rtl/cordic_vectoring.sv
# expect: first difference at
s/8:       step_angle = 16'd41;/8:       step_angle = 16'd40;/
