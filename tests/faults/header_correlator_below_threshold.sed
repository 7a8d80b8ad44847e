# A magnitude one below the threshold taken as a peak
# file: rtl/header_correlator.sv
# expect: below the threshold, own gate: peak 1 is
s/&& (18'(candidate_magnitude) >= threshold)/\&\& (18'(candidate_magnitude) + 18'd1 >= threshold)/
