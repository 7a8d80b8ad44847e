# The demapper takes 7.5 ns of the cycle instead of 4.3 ns.
# expect: negative slack in output_ports setup
s|-max 4\.3 \[get_ports out_\*\]|-max 7.5 [get_ports out_*]|
