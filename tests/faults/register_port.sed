# LOOP_GAIN reset to 3276 instead of 3277
# file: rtl/register_port.sv
# expect: register_port FAIL
s/loop_gain <= 16'd3277;/loop_gain <= 16'd3276;/
