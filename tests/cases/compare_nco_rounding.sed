# The input derotator's in-phase rounding constant one too large (256 to 257, one bit)
# file: rtl/input_derotator.sv
# expect: first difference at
s/(20'(product_i_cosine) + 20'(product_q_sine) + 20'sd256)/(20'(product_i_cosine) + 20'(product_q_sine) + 20'sd257)/
