# VDD's pins come down to Metal5, under the chip's reach.
# expect: supply: VDD is on Metal5
/^  PIN VDD$/,/^  END VDD$/s/LAYER TopMetal1 ;/LAYER Metal5 ;/
