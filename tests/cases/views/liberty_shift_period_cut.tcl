# The APB clock at 1 ns in the SS shift constraints, under the shift model's minimum period
edit_once {create_clock -name pclk -period [0-9.]+} {create_clock -name pclk -period 1000}
