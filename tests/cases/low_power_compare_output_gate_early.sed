# The output branch clock gate's enable dropped one cycle early: the last
# stage's flag is left out, so the output registers miss the edge of the last
# symbol of each burst
# file: rtl/output_derotator.sv
# expect: first difference at
s/assign clock_enable = read_valid || (stage_valid != 4'd0) ||/assign clock_enable = read_valid || (stage_valid[8:6] != 3'd0) ||/
