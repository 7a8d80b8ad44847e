# A seed on the same edge as a register write of NCO_FREQ wins over the write
# file: rtl/input_derotator.sv
# expect: frequency [0-9]* is
s/end else if (freq_write) begin/end else if (freq_write \&\& !seed_valid) begin/
