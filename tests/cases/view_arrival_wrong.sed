/^  comment : /s/core_clk \([-0-9.]*\) ps early and [-0-9.]* ps late/core_clk \1 ps early and 0.0 ps late/
