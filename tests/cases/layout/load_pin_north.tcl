# A load data pin on the north edge
set die [$block getDieArea]
place_pin -pin_name {load_data[5]} -layer M5 -force_to_die_boundary \
  -location [list 20.0 [expr {double([$die yMax]) / [$block getDbUnitsPerMicron]}]]
