# Timing of a saved stage at the slow corner in the functional mode

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

# Port budgets count from the tree once it is built
if {[string index $::env(STAGE) 0] >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Cells and utilization
# Taps and fill are counted apart, as they carry no logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set logic 0
set physical 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  incr logic
  set area [expr {$area + $size}]
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Totals
set report $::env(REPORT)
set channel [open $report w]
puts $channel "stage $::env(STAGE) corner slow mode func"
puts $channel [format "cells %d (and %d taps and fill)" $logic $physical]
puts $channel [format "slvt %.1f%%" [expr {100.0 * $slvt / $logic}]]
puts $channel [format "area %.1f um2 in a core of %.1f um2 (%.1f x %.1f um)" $area $core_area \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $channel [format "utilization %.1f%%" [expr {100.0 * $area / $core_area}]]
puts $channel [format "wns %.1f" [worst_slack -max]]
puts $channel [format "tns %.1f" [total_negative_slack -max]]
puts $channel [format "worst_hold %.1f" [worst_slack -min]]
close $channel

# Worst endpoints
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report

# Worst path of each pipeline stage
# A stage is named by the registers that end it, and by those that start it where other
# paths end there too.
proc stage_path {title to {from {}}} {
  set channel [open $::env(REPORT) a]
  puts $channel "\n==== $title"
  close $channel
  set ends [list -to $to]
  if {$from ne {}} {
    lappend ends -from $from
  }
  report_checks -path_delay max {*}$ends -fields {fanout cap slew} -digits 1 >> $::env(REPORT)
}

set ex1 [get_cells {g_lane*.u_lane.ex1_sum* g_lane*.u_lane.ex1_carry*}]
stage_path "add loop EX1 to EX1" $ex1 $ex1
stage_path "PL from the payload macro" [get_cells g_lane*.u_lane.pl_*] [get_cells g_lane*.u_payload.*u_macro]
stage_path "RR register file read" [get_cells g_lane*.u_lane.rr_operand*]
stage_path "EX1 from any source" [get_cells g_lane*.u_lane.ex1_*]
stage_path "EX2" [get_cells g_lane*.u_lane.ex2_*]
stage_path "WB register file write" [get_cells u_regfile.*]
stage_path "result port" [get_ports result_*]
stage_path "counters" [get_cells u_counters.*]
