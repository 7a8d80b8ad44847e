# The second scrambling pair started one bit off
# file: rtl/pilot_estimator.sv
# expect: X_AHEAD is 18'h01009 in the RTL
s/localparam logic \[17:0\] X_AHEAD = 18'h01008;/localparam logic [17:0] X_AHEAD = 18'h01009;/
