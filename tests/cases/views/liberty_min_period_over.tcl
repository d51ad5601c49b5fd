# The core clock's minimum period at 852.4 ps, as in the model of the flow's own extraction
edit_once {(pin\("clk"\) \{.*?timing_type : minimum_period;.*?values\(")[0-9.]+(".*?values\(")[0-9.]+"} {\1852.4\2852.4"}
