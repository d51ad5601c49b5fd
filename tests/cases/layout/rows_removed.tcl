# The northern quarter of the rows is gone, so the core shrinks
set rows [lsort -integer -decreasing -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
set top [lindex $rows 0 0]
set cut [expr {$top - ($top - [lindex $rows end 0]) / 4}]
foreach item $rows {
  if {[lindex $item 0] > $cut} {
    odb::dbRow_destroy [lindex $item 1]
  }
}
