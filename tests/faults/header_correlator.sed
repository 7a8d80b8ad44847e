# The magnitude estimate takes the larger part at half weight and the smaller whole
# file: rtl/header_correlator.sv
# expect: magnitude [0-9]* is
s/magnitude <= (absolute_a >= absolute_b) ? a_first : b_first;/magnitude <= (absolute_a >= absolute_b) ? b_first : a_first;/
