# Repair of the routed layout on extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# Workload power pricing of the layout tool
if {[info exists ::env(LAYOUT_TOOL_HOOK)]} {
  source $::env(LAYOUT_TOOL_HOOK)
}
set block [ord::get_db_block]
set report $::env(REPORT)

# Parasitics for each corner
# ASAP7 has one set of extraction rules, so both corners read the same file. Each reads it
# by name, since a file read once for all corners left the fast corner's hold off by a few ps.
proc read_parasitics {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Constraints with the routed tree's port budgets
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(CONSTRAINTS_FUNC)
  set_propagated_clock [all_clocks]
}

proc summary {title} {
  set channel [open $::env(REPORT) a]
  puts $channel "$title"
  foreach corner $::env(CORNERS) {
    puts $channel [format "  %-5s setup wns %7.1f tns %9.1f  hold wns %7.1f tns %9.1f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  close $channel
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT)
}

# Layout signature: every cell with its master and place
proc layout_signature {block} {
  set cells {}
  foreach inst [$block getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return [lsort -index 0 $cells]
}

close [open $report w]
set spef $::env(RESULTS_DIR)/5_eco.spef
read_parasitics $spef
read_constraints
summary "before repair"

# Repair of slew, capacitance, setup and hold
# Filler cells leave while cells are sized and added, and come back after routing.
remove_fillers
set before [layout_signature $block]

# Scan enable tree
# Repair leaves the tree's buffers alone, since scan_en is constant in the functional mode and
# repair would take them out. The buffers that drive the next level's buffers carry long nets
# across the core, so they get the strongest buffer of their flavor here.
foreach inst [$block getInsts] {
  if {![string match scan_enable_tree_* [$inst getName]]} {
    continue
  }
  set feeds_tree 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match scan_enable_tree_* [[$iterm getInst] getName]]} {
      set feeds_tree 1
    }
  }
  regexp {_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> flavor
  if {$feeds_tree} {
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster BUFx12f_$flavor]
    $inst setDoNotTouch 1
  }
}

# Delay cells for hold
# The platform bars every cell of its weakest drives, the delay cells among them. Hold repair
# takes them here, since they give a buffer's delay at a fifth of its internal energy.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0

# Power recovery
# Cells on paths with setup slack to spare are sized down or take a higher threshold voltage,
# keeping a margin of 5 ps.
repair_timing -recover_power 100 -setup_margin 5

# Register threshold voltage by slack
# A flop with setup slack to spare on its data input and on its output takes the RVT twin,
# whose clock pin takes about 7% less internal energy an edge. The twins share their layout,
# so no wire changes. The threshold covers the RVT twin's slower clock to output at SS.
set threshold 20
set swapped {}
foreach inst [get_cells -hierarchical *] {
  if {![regexp {^(SDF[HL]x[1-4])_ASAP7_75t_(L|SL)$} [get_property $inst ref_name] -> base flavor]} {
    continue
  }
  set slacks {}
  foreach pin [get_pins -of_objects $inst -filter "lib_pin_name == D || lib_pin_name == QN"] {
    lappend slacks [get_property $pin slack_max]
  }
  if {[llength $slacks] == 2 && [tcl::mathfunc::min {*}$slacks] > $threshold} {
    replace_cell $inst ${base}_ASAP7_75t_R
    dict set swapped [get_full_name $inst] ${base}_ASAP7_75t_$flavor
  }
}
puts "Flops moved to RVT: [dict size $swapped]"
repair_timing -setup -setup_margin 0

# A swapped flop at either end of a path that still misses goes back to its first flavor.
set restored 0
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set name [get_full_name $cell]
    if {[dict exists $swapped $name]} {
      replace_cell $cell [dict get $swapped $name]
      dict unset swapped $name
      incr restored
    }
  }
}
puts "Flops moved back from RVT: $restored"
if {$restored > 0} {
  repair_timing -setup -setup_margin 0
}

# Power recovery again
# The tool keeps a recovery only if the worst slack ends no lower than it began, so one from a
# layout with slack to spare can be taken back whole. Behind the swaps the worst slack is near
# zero, where it holds.
repair_timing -recover_power 100 -setup_margin 5

# Slew and load again
# Sized-down drivers and the RVT flops' weaker outputs left a few long nets over the slew limit
# once, so the electrical repair runs again behind the recovery.
repair_design
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(ECO_HOLD_ARGS)
detailed_placement
global_route -end_incremental

# Routing of what changed
# A layout that the repair left as it was keeps its wires, and only its fillers return.
set changed [expr {[layout_signature $block] ne $before}]
if {$changed} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Router rules on the whole layout
set drc_report $::env(REPORTS_DIR)/5_eco_check.rpt
drt::check_drc -output_file $drc_report
set channel [open $drc_report]
set text [read $channel]
close $channel
set violations [regexp -all -line {violation type} $text]
if {$violations == 0 && [string trim $text] ne ""} {
  error "$drc_report holds no violation that this script can read"
}
set channel [open $report a]
puts $channel "layout changed by the repair: [expr {$changed ? {yes} : {no}}]"
puts $channel "router violations: $violations"
close $channel

# Timing after the repair
if {$changed} {
  read_parasitics $spef
  read_constraints
}
summary "after repair"

# Electrical misses left by the repair
set misses [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
  [sta::max_fanout_violation_count]]
set channel [open $report a]
puts $channel "slew, capacitance and fanout misses: [join $misses { }]"
close $channel

orfs_write_db $::env(RESULTS_DIR)/5_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_eco.sdc
write_def $::env(RESULTS_DIR)/5_eco.def

# The stage fails on any electrical miss, after saving its database for a look. Repair once
# left two scan enable tree inputs over the slew limit, and only the sign-off run stopped on them.
if {[tcl::mathop::+ {*}$misses] > 0} {
  error "slew, capacitance and fanout misses after the repair: $misses, listed in $report"
}
