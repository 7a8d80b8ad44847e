# One leaf clock gate's test enable cut: the held word's gate takes 0 in place
# of test_mode, so in shift mode it passes the clock only when its enable
# happens to be high, and the chains through its flops stop shifting
# expect: FAIL chain
/sg13g2_slgcp_1 \\u_slot_buffer\.u_buffer_held_word_gate\.u_cell  (/,/;/s/\.SCE([^)]*)/.SCE(1'b0)/
