# out_valid's clock-to-output and output slew become 9 ns at the three lightest
# loads, which hold the one that the constraints give, so the view meets hold
# by far more than the block.
# expect: out_valid: hold slack .* optimistic
/^    pin("out_valid") {$/,/^    }$/s/values("[0-9.]*,[0-9.]*,[0-9.]*,/values("9.00000,9.00000,9.00000,/
