# Workload power pricing of the layout tool
if {[info exists ::env(LAYOUT_TOOL_HOOK)]} {
  source $::env(LAYOUT_TOOL_HOOK)
}

# Clock tree preparation, run before the tree is built

set block [ord::get_db_block]

# Clock wire values
# The platform prices clock wires at 51 ohm/um, 2.7 times M5's, where the trunks run. The tree
# is sized for M5 wires instead.
set_wire_rc -clock -layer M5

# Clock gates at the centre of their registers
# Each gate goes to the mean position of the clock pins that it drives, so that its branch
# reaches every register in about the same time. The register-file gates drive a column that
# spans all 64 bands, and this puts them halfway up it.
set gates 0
foreach inst [$block getInsts] {
  set gated_clock [$inst findITerm GCLK]
  if {$gated_clock eq "NULL" || [$gated_clock getNet] eq "NULL"} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [[$gated_clock getNet] getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sinks
  }
  if {$sinks == 0} {
    continue
  }
  set master [$inst getMaster]
  set x [expr {round($sum_x / $sinks - [$master getWidth] / 2.0)}]
  set y [expr {round($sum_y / $sinks - [$master getHeight] / 2.0)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr gates
}
puts "Clock gates moved to the centre of their registers: $gates"
detailed_placement

# Non-default rule for the root levels
# Double spacing halves the trunk's coupling. The width stays the layer's own, because the
# kit's width tables on M2 to M7 allow no width between one and five times the least, and the
# router drops a wider rule altogether. The post-tree hook gives the rule to the buffer nets
# above the clock gates.
create_ndr -name clock_root -spacing *2
