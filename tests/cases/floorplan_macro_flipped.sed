# A bank of row 0 turned so that its pins face the core edge, not the south channel
# expect: pins must face the channel
/u_bank0\.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED/s/) FS ;/) N ;/
