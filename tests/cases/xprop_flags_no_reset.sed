# The output flags of the output derotator lose their reset, so they stay
# unknown until the first symbol leaves. Applied to rtl/output_derotator.sv.
# expect: unknown control output
/{out_slot_start, out_pilot, out_header} <= 3'd0;/d
