# Share of SLVT cells among the logic cells of a layout (no taps, fill or decap):
# the specification allows at most 35 %.

source [file join [file dirname [info script]] load_layout.tcl]

proc check {} {
  set block [load_layout]
  set counts [dict create L 0 R 0 SL 0]
  set cells 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
      error "cell $name of [$inst getName] has no threshold flavor in its name"
    }
    dict incr counts $flavor
    incr cells
  }
  if {$cells == 0} {
    error "the layout has no logic cells"
  }
  set share [expr {100.0 * [dict get $counts SL] / $cells}]
  puts [format "%d cells: LVT %d, RVT %d, SLVT %d (%.2f %%)" $cells \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share]

  set violations {}
  if {$share > 35.0} {
    lappend violations [format "SLVT share %.2f %% is over 35 %%" $share]
  }
  return $violations
}

run_check slvt check
