# Workload power pricing
# Placement and repair price the power of the bench's workload run from the waves of its ports.
# The setting lasts one session, so every layout hook that places or repairs reads this file.
set_power_test -input_vcd $::env(WORKLOAD_VCD) -scope iex_tb/dut
puts "Workload power pricing: [file tail $::env(WORKLOAD_VCD)]"
