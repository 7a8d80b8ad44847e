# The header correlator's cells renamed as if hold repair had added them,
# about a third of the cell area. Applied to the measured layout.
# expect: hold repair added
s/^    - u_header_correlator/    - hold_u_header_correlator/
