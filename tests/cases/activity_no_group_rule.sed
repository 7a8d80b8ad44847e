# The script without its rule for the correlator's adder tree, whose registers sit in generate blocks
# expect: cannot place register .* in a group
/"header_correlator", re.compile/d
