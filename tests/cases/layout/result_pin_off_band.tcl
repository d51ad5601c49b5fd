# Lane 1's result bit 6 at the height of bit 20
set geometry [slice_geometry $block]
set die [$block getDieArea]
lassign [slice_band_bounds $geometry 20] low high
set dbu [$block getDbUnitsPerMicron]
place_pin -pin_name {result_data[70]} -layer M4 -force_to_die_boundary \
  -location [list [expr {double([$die xMax]) / $dbu}] [expr {double($low + $high) / 2 / $dbu}]]
