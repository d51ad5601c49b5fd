# One register file flop one band too high
set geometry [slice_geometry $block]
set inst [lindex [dict get [slice_find_columns $block] regfile 5] 0 1]
set location [$inst getLocation]
$inst setPlacementStatus PLACED
$inst setLocation [lindex $location 0] [expr {[lindex $location 1] + [dict get $geometry band_height]}]
$inst setPlacementStatus FIRM
