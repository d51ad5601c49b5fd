# Every datapath flop fixed inside the band of its bit, with the column groups in
# their west to east order in every band.

source [file join [file dirname [info script]] load_layout.tcl]

proc check {} {
  set block [load_layout]
  set geometry [slice_geometry $block]
  set columns [slice_find_columns $block]
  set violations {}

  set checked 0
  set absent 0
  set sums [dict create]
  foreach group $::slice_groups {
    if {![dict exists $columns $group]} {
      lappend violations "no flops of the $group columns were found"
      continue
    }
    dict for {order members} [dict get $columns $group] {
      incr absent [expr {$::slice_count - [llength $members]}]
      foreach member $members {
        lassign $member bit inst
        set name [$inst getName]
        set box [$inst getBBox]
        lassign [slice_band_bounds $geometry $bit] low high
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
          lappend violations "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box yMin] < $low || [$box yMax] > $high} {
          lappend violations [format "%s lies at y %.3f to %.3f, outside band %d (%.3f to %.3f)" $name \
            [microns $block [$box yMin]] [microns $block [$box yMax]] $bit \
            [microns $block $low] [microns $block $high]]
        }
        dict lappend sums "$bit $group" [expr {([$box xMin] + [$box xMax]) / 2}]
        incr checked
      }
    }
  }

  # Group order in each band
  for {set bit 0} {$bit < $::slice_count} {incr bit} {
    set previous ""
    foreach group $::slice_groups {
      if {![dict exists $sums "$bit $group"]} {
        continue
      }
      set xs [dict get $sums "$bit $group"]
      set mean [expr {([tcl::mathop::+ {*}$xs]) / double([llength $xs])}]
      if {$previous ne "" && $mean <= [lindex $previous 1]} {
        lappend violations [format "band %d: the %s columns (x %.2f) are not east of the %s columns (x %.2f)" \
          $bit $group [microns $block $mean] [lindex $previous 0] [microns $block [lindex $previous 1]]]
      }
      set previous [list $group $mean]
    }
  }

  puts [format "%d datapath flops in %d bands of %d rows (%.3f um) from y %.3f; %d bits absent from their columns" \
    $checked $::slice_count [dict get $geometry band_rows] [microns $block [dict get $geometry band_height]] \
    [microns $block [dict get $geometry base_y]] $absent]
  return $violations
}

run_check slices check
