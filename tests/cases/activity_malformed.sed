# A vector change cut before its identifier code, at 86,954 ns in the busy window, with the rest of the dump gone
# expect: cannot parse line
/^#86954348$/,/^b/{
/^b/{
s/ .*//
q
}
}
