# One entry of the quarter wave one too small
# file: rtl/sincos_table.sv
# expect: phase 100 gives
s/9'd100: quarter_wave = 9'd418;/9'd100: quarter_wave = 9'd417;/
