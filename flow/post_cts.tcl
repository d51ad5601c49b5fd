# Workload power pricing of the layout tool
if {[info exists ::env(LAYOUT_TOOL_HOOK)]} {
  source $::env(LAYOUT_TOOL_HOOK)
}

# Non-default rule on the root levels
# From each clock port, every net of the buffer tree above the clock gates that drives no
# register gets the double spacing rule. Nets at the registers keep the default
# rule, since they are many and short.
set block [ord::get_db_block]
set root_rule [$block findNonDefaultRule clock_root]
set root_nets 0
foreach clock [all_clocks] {
  set port [get_name [lindex [get_property $clock sources] 0]]
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_register 0
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master_name]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend next [$pin getNet]
          }
        }
      } elseif {![regexp {^ICG} $master_name]} {
        set drives_register 1
      }
    }
    if {!$drives_register} {
      $net setNonDefaultRule $root_rule
      incr root_nets
    }
    lappend pending {*}$next
  }
}
puts "Clock nets under the root rule: $root_nets"

# Delay cells for hold
# The platform bars every cell of its weakest drives, the delay cells among them. Hold repair
# takes them here, since they give a buffer's delay at a fifth of its internal energy.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

# Port budgets after the tree
# The constraints count port delays from the mean clock arrival at the registers, which is
# known only once the tree stands. They are read again here, and the timing repair that the
# tree step skips runs on them, so that ports are neither padded for hold nor left late.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FUNC)
estimate_parasitics -placement
repair_timing_helper

# Legalize what repair moved or added
detailed_placement
estimate_parasitics -placement

# Tree figures at each corner
foreach corner $::env(CORNERS) {
  report_clock_latency -corner $corner -digits 1
}
