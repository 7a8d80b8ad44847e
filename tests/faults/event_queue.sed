# The second entry flagged valid only from four entries on
# file: rtl/event_queue.sv
# expect: BENCH FAIL fill
s/assign next_valid = count\[3:1\] != 3'd0;/assign next_valid = count[3:2] != 2'd0;/
