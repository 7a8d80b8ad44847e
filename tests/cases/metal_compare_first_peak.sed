# Release 1.3 with the first peak of a header window kept, acting on the close
# file: rtl/frame_timing.sv
# expect: model difference in stream
# streams: frame_event seed lock
s/assign weaker = window_peak \&\& !larger;/assign weaker = window_peak;/
