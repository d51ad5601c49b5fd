# The core clock in the middle of the south edge
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
place_pin -pin_name clk -layer M5 -force_to_die_boundary \
  -location [list [expr {double([$die xMax]) / 2 / $dbu}] 0.0]
