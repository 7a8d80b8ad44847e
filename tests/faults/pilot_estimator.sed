# The I part of each descrambled pilot truncated instead of rounded
# file: rtl/pilot_estimator.sv
# expect: line [0-9]* is (.Z.
s/assign rounded_i = (turned_i + 12'sd16) >>> 5;/assign rounded_i = turned_i >>> 5;/
