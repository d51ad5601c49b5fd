# The core clock at 840 ps, under the model's minimum period at SS
edit_once {create_clock -name clk -period [0-9.]+} {create_clock -name clk -period 840}
