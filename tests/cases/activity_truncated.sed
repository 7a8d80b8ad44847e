# The dump cut at 86,954 ns, inside the busy window
# expect: after the end of the dump
/^#86954348$/q
