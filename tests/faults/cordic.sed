# The arctangent of the sixth iteration one step too large
# file: rtl/cordic_vectoring.sv
# expect: mismatch at
s/5:       step_angle = 16'd326;/5:       step_angle = 16'd327;/
