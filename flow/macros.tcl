# Payload macros in one row along the north edge, a pair over each lane. The pins
# of a pair face each other across one channel: the western macro is mirrored
# (MY, pins east) and the eastern one is not (R0, pins west).

source [file join [file dirname [info script]] layout_plan.tcl]

set block [ord::get_db_block]
set geometry [slice_geometry $block]
set dbu [dict get $geometry dbu]

# Macros by lane, from the first index in each name
set by_lane [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^[^.0-9]*(\d+)} [string map {\\ {}} $name] -> lane]} {
    error "macro $name has no lane index in its name"
  }
  dict lappend by_lane $lane $name
}
set lanes [dict size $by_lane]
set slots [expr {2 * $lanes}]

for {set lane 0} {$lane < $lanes} {incr lane} {
  if {![dict exists $by_lane $lane] || [llength [dict get $by_lane $lane]] != 2} {
    error "lane $lane does not have exactly two payload macros"
  }
  foreach name [lsort -dictionary [dict get $by_lane $lane]] side {0 1} orientation {MY R0} {
    lassign [macro_row_slot $geometry [expr {2 * $lane + $side}] $slots] x y
    place_macro -macro_name $name -orientation $orientation \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Macro %s %s at %.3f %.3f" $name $orientation \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}
