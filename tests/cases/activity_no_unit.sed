# The script without frame timing in its list of units
# expect: cannot place register .* in a unit
/^    "u_frame_timing",$/d
