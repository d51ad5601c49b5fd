# The core clock at 700 ps, which the block does not meet
edit_once {create_clock -name clk -period [0-9.]+} {create_clock -name clk -period 700}
