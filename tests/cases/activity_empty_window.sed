# The busy window's end moved to time 0, before its start
# expect: empty window
s/^FIGURE busy_end_ns .*/FIGURE busy_end_ns 0.000/
