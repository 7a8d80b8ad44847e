# One bank's read capture gate closed one cycle early: bank 0's gate takes
# the registered read enable in place of the select one stage on, so it opens
# on the macro's read edge and misses the edge after it, on which the word
# read leaves the macro
# file: rtl/slot_buffer.sv
# expect: first difference at
s/assign buffer_capture_enable\[b\] = capture_select\[2\]\[b\];/assign buffer_capture_enable[b] = b == 0 ? read_enable[b] : capture_select[2][b];/
