# The test enable of every branch clock gate tied high, so that the gates
# pass the clock in the idle window too. Applied to the netlist.
# expect: idle power: FAIL, standard cells
/sg13g2_slgcp_1 /,/;/s/\.SCE([^)]*)/.SCE(1'b1)/
