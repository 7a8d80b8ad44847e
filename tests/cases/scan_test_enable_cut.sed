# Test enables cut on every copy of one leaf clock gate: the register port's
# settings gate takes 0 in place of test_mode, so in shift mode it passes the
# clock only while its enable, a write access, happens to be high, and the
# chains through its flops stop shifting
# expect: FAIL chain
/sg13g2_slgcp_1 \\u_register_port\.u_port_settings_gate\.u_cell[_a-z0-9]*  (/,/;/s/\.SCE([^)]*)/.SCE(1'b0)/
