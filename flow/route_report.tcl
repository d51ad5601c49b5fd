# Timing of the final layout in one mode at both corners, on extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set mode $::env(MODE)
set report $::env(REPORT)

# Parasitics for each corner, from the final report's extraction
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Constraints of the mode, with the port budgets from the routed tree
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Cells and utilization
# Taps, fillers and decaps are counted apart, as they carry no logic.
set dbu [$block getDbUnitsPerMicron]
set logic 0
set physical 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr physical
    continue
  }
  incr logic
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set channel [open $report a]
puts $channel "mode $mode, extracted parasitics"
puts $channel [format "cells %d (and %d taps, fillers and decaps), area %.1f um2, utilization %.1f%%" \
  $logic $physical $area [expr {100.0 * $area / $core_area}]]
foreach corner $::env(CORNERS) {
  puts $channel [format "%-5s setup wns %7.1f tns %9.1f  hold wns %7.1f tns %9.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $channel

# Clock arrival at the registers
# A register's arrival is taken midway between its early and late latency, as the port
# budgets take it. Clock gates are no sinks and are left out. Skew is the spread of all
# registers, and the port registers' spread is their largest distance from the mean.
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}

proc register_arrivals {clock corner} {
  set head "($clock ^) r "
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "no rising arrival of $clock at [get_full_name $pin] at $corner"
    }
    set cell [$pin instance]
    set is_macro [dict exists $::macro_masters [get_property $cell ref_name]]
    dict set arrivals [get_full_name $cell] [list $early $late $is_macro]
  }
  return $arrivals
}

set port_registers {}
set inputs [get_ports {issue_* dispatch_* load_* apb_p* scan_in*}]
set outputs [get_ports {result_* apb_p* scan_out*}]
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                [get_fanin -to $outputs -startpoints_only -only_cells]] {
  dict set port_registers [get_full_name $cell] 1
}

set channel [open $report a]
puts $channel [format "%-5s %-5s %6s %9s %6s %6s %6s %7s %6s" corner clock pins insertion skew mean macros ports spread]
foreach corner $::env(CORNERS) {
  foreach clock {clk pclk} {
    set sum 0.0
    set lowest 1e9
    set highest -1e9
    set insertion 0.0
    set middles {}
    set macro_low 1e9
    set macro_high -1e9
    dict for {name times} [register_arrivals $clock $corner] {
      lassign $times early late is_macro
      set middle [expr {($early + $late) / 2.0}]
      if {$is_macro} {
        set macro_low [expr {min($macro_low, $middle)}]
        set macro_high [expr {max($macro_high, $middle)}]
        continue
      }
      dict set middles $name $middle
      set sum [expr {$sum + $middle}]
      set lowest [expr {min($lowest, $middle)}]
      set highest [expr {max($highest, $middle)}]
      set insertion [expr {max($insertion, $late)}]
    }
    set mean [expr {$sum / [dict size $middles]}]
    set spread 0.0
    set ports 0
    dict for {name middle} $middles {
      if {[dict exists $port_registers $name]} {
        incr ports
        set spread [expr {max($spread, abs($middle - $mean))}]
      }
    }
    set macros [expr {$macro_high < $macro_low ? "none" : [format "%.0f-%.0f" $macro_low $macro_high]}]
    puts $channel [format "%-5s %-5s %6d %9.1f %6.1f %6.1f %6s %7d %6.1f" $corner $clock \
      [dict size $middles] $insertion [expr {$highest - $lowest}] $mean $macros $ports $spread]
  }
}
close $channel

# Limits and worst paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach corner $::env(CORNERS) {
  report_checks -corner $corner -path_delay max -group_path_count 5 -format end >> $report
  report_checks -corner $corner -path_delay min -group_path_count 5 -format end >> $report
}
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -fields {fanout cap slew} -digits 1 >> $report
