# Utilization of a layout: standard cells, taps and macros over the core, without
# fill or decap. A floorplan must start at the specification's 56 %, within a
# point; with CHECK_UTILIZATION_MAX set, a later layout must stay at or under it.

source [file join [file dirname [info script]] load_layout.tcl]

proc check {} {
  set block [load_layout]
  set core [$block getCoreArea]
  set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]

  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "core %.1f um2, %d cells %.1f um2, macros %.1f um2, utilization %.2f %%" \
    $core_area $cells $cell_area $macro_area $utilization]

  set violations {}
  if {[info exists ::env(CHECK_UTILIZATION_MAX)]} {
    if {$utilization > $::env(CHECK_UTILIZATION_MAX)} {
      lappend violations [format "utilization %.2f %% is over %s %%" $utilization $::env(CHECK_UTILIZATION_MAX)]
    }
  } elseif {abs($utilization - 56.0) > 1.0} {
    lappend violations [format "start utilization %.2f %% is not 56 %% within a point" $utilization]
  }
  return $violations
}

run_check utilization check
