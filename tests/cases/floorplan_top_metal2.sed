# one supply strap moved up to TopMetal2, which belongs to the chip
# expect: supply wires on TopMetal2
0,/NEW TopMetal1 2200 + SHAPE STRIPE/s/NEW TopMetal1 2200 + SHAPE STRIPE/NEW TopMetal2 2200 + SHAPE STRIPE/
