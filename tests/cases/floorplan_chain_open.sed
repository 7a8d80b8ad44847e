# scan_in[3] cut from the first cell of its chain
# expect: chain 3: 0 scan loads
s/^\(    - scan_in\[3\] ( PIN scan_in\[3\] )\) ( [^ ]* [^ ]* )/\1/
