# Outline from the netlist area, run before the floorplan is initialized.
# Each flop counts at the area of its scan twin, which replaces it after the
# floorplan, so that the start utilization holds for the scan netlist.

source [file join [file dirname [info script]] layout_plan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# Cell and macro area
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin_name [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
      error "scan flop $twin is not in the libraries"
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core of whole rows and sites, 1.5 times as wide as tall
set site NULL
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
if {$site eq "NULL"} {
  error "site $::env(PLACE_SITE) is not in the libraries"
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect_ratio $::env(CORE_ASPECT_RATIO)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set rows [expr {int(ceil(sqrt($core_area * $aspect_ratio) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]

# Outline of an earlier release
# The core's integration has taken release 1.0's abstract, so a fixed core size keeps its outline,
# pins and supply straps while the netlist's area moves a little. It must be whole rows and sites.
if {[info exists ::env(CORE_SIZE)]} {
  lassign $::env(CORE_SIZE) core_width core_height
  set rows [expr {int(round($core_height / $row_height))}]
  set sites [expr {int(round($core_width / $site_width))}]
  if {abs($rows * $row_height - $core_height) > 1e-6 || abs($sites * $site_width - $core_width) > 1e-6} {
    error "core size $::env(CORE_SIZE) is not whole rows of $row_height and sites of $site_width um"
  }
}

# Margin for the pins, in whole rows (a row is five sites)
set margin [expr {ceil($::env(CORE_MARGIN) / $row_height - 1e-6) * $row_height}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" \
  [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
unset ::env(CORE_UTILIZATION)

puts [format "Outline: cells %.1f um2 with scan flops, macros %.1f um2, core %.3f x %.3f um (%d rows), %.1f%% utilization" \
  $cell_area $macro_area $core_width $core_height $rows \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
