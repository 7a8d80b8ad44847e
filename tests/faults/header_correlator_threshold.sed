# A magnitude equal to the threshold no longer taken as a peak
# file: rtl/header_correlator.sv
# expect: below the threshold, own gate: 1 peak lines, expected 2
s/&& (18'(candidate_magnitude) >= threshold)/\&\& (18'(candidate_magnitude) > threshold)/
