# The shift view asks for no hold time at scan_in[0], where the block needs
# about 1.4 ns after the clock pin at the slow corner.
# expect: scan_in.0.: hold slack .* optimistic
/^    pin("scan_in\[0\]") {$/,/^    }$/{
  /timing_type : hold_rising;/,/^      }$/s/values("[-0-9.]*")/values("0.00000")/
}
