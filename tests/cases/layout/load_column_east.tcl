# The load flops of band 10 move to the east edge of the band
set core [$block getCoreArea]
foreach order {0 1} {
  foreach member [dict get [slice_find_columns $block] load $order] {
    lassign $member bit inst
    if {$bit == 10} {
      set location [$inst getLocation]
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {[$core xMax] - 3000 - 1500 * $order}] [lindex $location 1]
      $inst setPlacementStatus FIRM
    }
  }
}
