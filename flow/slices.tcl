# Workload power pricing of the layout tool
if {[info exists ::env(LAYOUT_TOOL_HOOK)]} {
  source $::env(LAYOUT_TOOL_HOOK)
}

# Datapath flops fixed in their bit-slice bands, in bit order, before global
# placement. Each group of columns (load, register file, operands, lanes, results)
# gets a share of the core width in proportion to the area of its flops and of the
# logic that feeds them, so that the logic between the columns has room.

source [file join [file dirname [info script]] layout_plan.tcl]

set block [ord::get_db_block]
set geometry [slice_geometry $block]
set dbu [dict get $geometry dbu]
set columns [slice_find_columns $block]

# Every column holds each bit at most once. Synthesis drops registers that hold
# a constant, such as the low carry bit, so a column may lack a few bits.
set flop_count 0
set missing 0
foreach group $::slice_groups {
  if {![dict exists $columns $group]} {
    error "no flops of the $group columns were found by name"
  }
  dict for {order members} [dict get $columns $group] {
    set bits [lsort -integer [lmap member $members {lindex $member 0}]]
    if {[llength $bits] != [llength [lsort -unique -integer $bits]]} {
      error "$group column $order holds a bit twice"
    }
    if {[lindex $bits 0] < 0 || [lindex $bits end] >= $::slice_count} {
      error "$group column $order holds a bit outside the bands"
    }
    set absent [expr {$::slice_count - [llength $bits]}]
    if {$absent > 0} {
      puts "Slices: $group column $order lacks $absent of its $::slice_count bits"
      incr missing $absent
    }
    incr flop_count [llength $members]
  }
}

# Area of each group: its flops, and the logic that feeds them, shared where cones meet
proc cone_instances {flops} {
  set seen [dict create]
  set nets {}
  foreach inst $flops {
    set d [$inst findITerm D]
    if {$d ne "NULL" && [$d getNet] ne "NULL"} {
      lappend nets [$d getNet]
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[dict exists $seen $driver] || [$master isSequential] || [$master isBlock]} {
        continue
      }
      dict set seen $driver 1
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [dict keys $seen]
}

proc instance_area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

set owners [dict create]
set group_area [dict create]
foreach group $::slice_groups {
  set flops {}
  dict for {order members} [dict get $columns $group] {
    foreach member $members {
      lappend flops [lindex $member 1]
    }
  }
  set area 0.0
  foreach inst $flops {
    set area [expr {$area + [instance_area $inst]}]
  }
  dict set group_area $group $area
  foreach inst [cone_instances $flops] {
    dict lappend owners $inst $group
  }
}
dict for {inst groups} $owners {
  set share [expr {[instance_area $inst] / [llength $groups]}]
  foreach group $groups {
    dict set group_area $group [expr {[dict get $group_area $group] + $share}]
  }
}

# Group widths west to east, each at least its columns of flops side by side
set flop_width 0
dict for {group orders} $columns {
  dict for {order members} $orders {
    set flop_width [expr {max($flop_width, [[[lindex $members 0 1] getMaster] getWidth])}]
  }
}
set edge [expr {round(1.0 * $dbu)}]
set usable [expr {[dict get $geometry core_ux] - [dict get $geometry core_lx] - 2 * $edge}]
set total_area 0.0
foreach group $::slice_groups {
  set total_area [expr {$total_area + [dict get $group_area $group]}]
}
set widths [dict create]
set width_sum 0
foreach group $::slice_groups {
  set least [expr {[dict size [dict get $columns $group]] * ($flop_width + round(0.5 * $dbu))}]
  set width [expr {max($least, round($usable * [dict get $group_area $group] / $total_area))}]
  dict set widths $group $width
  incr width_sum $width
}

# Column centres
set targets [dict create]
set x [expr {[dict get $geometry core_lx] + $edge}]
set column_index 0
foreach group $::slice_groups {
  set width [expr {[dict get $widths $group] * $usable / $width_sum}]
  set orders [lsort -integer [dict keys [dict get $columns $group]]]
  set count [llength $orders]
  set position 0
  foreach order $orders {
    set center [expr {$x + round(($position + 0.5) * $width / $count)}]
    dict set targets $group $order [list $center $column_index]
    incr position
    incr column_index
  }
  puts [format "Slices: %-8s %3d columns, %7.1f um2, %6.2f um wide from x %.2f" $group $count \
    [expr {[dict get $group_area $group] / $dbu / $dbu}] [expr {double($width) / $dbu}] \
    [expr {double($x) / $dbu}]]
  incr x $width
}

# Row segments and the fixed cells in them
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set datapath [dict create]
dict for {group orders} $columns {
  dict for {order members} $orders {
    foreach member $members {
      dict set datapath [lindex $member 1] 1
    }
  }
}
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]
      || [dict exists $datapath $inst]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_spot {segments occupied y left width} {
  if {![dict exists $segments $y]} {
    return ""
  }
  foreach segment [dict get $segments $y] {
    lassign $segment low high orient
    if {$left < $low || $left + $width > $high} {
      continue
    }
    if {[dict exists $occupied $y]} {
      foreach interval [dict get $occupied $y] {
        lassign $interval begin end
        if {$left < $end && $left + $width > $begin} {
          return ""
        }
      }
    }
    return $orient
  }
  return ""
}

# Nearest free sites to the target, in the column's own row of the band first
proc place_flop {inst geometry segments_name occupied_name band row_in_band center site_width} {
  upvar 1 $segments_name segments $occupied_name occupied
  set width [[$inst getMaster] getWidth]
  set row_height [dict get $geometry row_height]
  set band_rows [dict get $geometry band_rows]
  lassign [slice_band_bounds $geometry $band] band_low
  set origin [dict get $geometry core_lx]
  set target [expr {$origin + (($center - $width / 2 - $origin) / $site_width) * $site_width}]
  for {set offset 0} {$offset < 400} {incr offset} {
    foreach step [lsort -unique -integer [list $offset [expr {-$offset}]]] {
      for {set turn 0} {$turn < $band_rows} {incr turn} {
        set row [expr {($row_in_band + $turn) % $band_rows}]
        set y [expr {$band_low + $row * $row_height}]
        set left [expr {$target + $step * $site_width}]
        set orient [free_spot $segments $occupied $y $left $width]
        if {$orient ne ""} {
          $inst setOrient $orient
          $inst setLocation $left $y
          $inst setPlacementStatus FIRM
          dict lappend occupied $y [list $left [expr {$left + $width}]]
          return
        }
      }
    }
  }
  error "no free site in band $band near x [expr {double($center) / [dict get $geometry dbu]}] for [$inst getName]"
}

# Place and fix
foreach group $::slice_groups {
  dict for {order members} [dict get $columns $group] {
    lassign [dict get $targets $group $order] center column_index
    set row_in_band [expr {$column_index % [dict get $geometry band_rows]}]
    foreach member $members {
      lassign $member bit inst
      place_flop $inst $geometry segments occupied $bit $row_in_band $center $site_width
    }
  }
}
puts [format "Slices: %d flops fixed, %d bits absent, in %d bands of %d rows (%.2f um) from y %.2f to %.2f" \
  $flop_count $missing $::slice_count [dict get $geometry band_rows] \
  [expr {double([dict get $geometry band_height]) / $dbu}] \
  [expr {double([dict get $geometry base_y]) / $dbu}] [expr {double([dict get $geometry top_y]) / $dbu}]]
