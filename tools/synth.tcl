# Synthesis of the iex block with gatesyn, driven by the variables of tools/flow.mk

set_thread_count $::env(NUM_CORES)
set reports $::env(SYNTH_REPORTS)

# Libraries
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef {*}$::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# Registers as written
# Registers keep their names and polarity, and constant or equal ones stay, so that the
# sign-off comparison with the RTL pairs every register and the slice placement finds them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design and constraints
read_rtl -top iex -parameter NUM_LANES=$::env(NUM_LANES) {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort medium -stages $::env(SYNTH_REPORTS)/stages

# Reports
report_results > $reports/results.rpt
report_cell_usage > $reports/cell_usage.rpt
report_estimate -path_count 4 > $reports/estimate.rpt
report_checks -path_count 20 -digits 1 > $reports/timing.rpt
report_wns -digits 1 > $reports/wns.rpt
report_tns -digits 1 >> $reports/wns.rpt

# Cells by threshold voltage
set counts [dict create L 0 R 0 SL 0 macro 0]
set total 0
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  incr total
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $ref -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts macro
  }
}
set channel [open $reports/threshold.rpt w]
puts $channel "cells $total"
dict for {flavour count} $counts {
  puts $channel [format "%-6s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $channel

write_netlist $::env(SYNTH_NETLIST)
