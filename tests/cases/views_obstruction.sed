# The abstract leaves Metal4 open over the whole block, SRAMs included.
# expect: obstruction: none on Metal4
/^    LAYER Metal4 ;$/,/^     RECT /d
