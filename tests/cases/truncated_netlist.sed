/\.CLK(/,$d
