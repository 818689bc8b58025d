# Broken arc of a shift view

# Hang the clock-to-output arcs of scan_out[5] on clk, which has no clock in shift mode
/pin("scan_out\[5\]")/,/^    }$/s/related_pin : "scan_clk"/related_pin : "clk"/
