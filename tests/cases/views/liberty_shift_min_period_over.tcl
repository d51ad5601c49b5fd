# The core clock's minimum period in the shift model just over the shift period of 5 ns
edit_once {(pin\("clk"\) \{.*?timing_type : minimum_period;.*?values\(")[0-9.]+(".*?values\(")[0-9.]+"} {\15000.4\25000.4"}
