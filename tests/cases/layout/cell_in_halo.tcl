# A buffer placed half a micron below a macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro [$inst getBBox]
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation [$macro xMin] [expr {[$macro yMin] - 500 - [[$inst getMaster] getHeight]}]
    break
  }
}
