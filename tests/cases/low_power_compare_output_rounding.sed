# The output derotator's quadrature rounding constant one too large (256 to 257, one bit)
# file: rtl/output_derotator.sv
# expect: first difference at
s/(21'(product_yc) - 21'(product_xs) + 21'sd256)/(21'(product_yc) - 21'(product_xs) + 21'sd257)/
