# Scan chains by location after global placement: 16 chains on clk in slice
# order and one on pclk, then a buffer tree for scan_en. Chains invert at every
# flop, because the scan flops have only an inverted output.

source [file join [file dirname [info script]] layout_plan.tcl]

set block [ord::get_db_block]
set geometry [slice_geometry $block]
set clk_chains 16

# Scan flops by clock domain
set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![scan_is_scan_flop [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root_port [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    error "[$inst getName] is clocked from '$root', which has no scan chain"
  }
  dict lappend domains $root $inst
}

# Chains in slice order, cut into equal lengths
set chains {}
set ordered [scan_order $geometry [dict get $domains clk]]
set count [llength $ordered]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $count / $clk_chains}]
  set last [expr {($chain + 1) * $count / $clk_chains - 1}]
  lappend chains [lrange $ordered $first $last]
}
lappend chains [scan_order $geometry [dict get $domains pclk]]

# No chain ends on a synchronizer's first stage: the last other flop moves to the end
set fixed_chains {}
foreach members $chains {
  set end [expr {[llength $members] - 1}]
  set index $end
  while {$index > 0 && [scan_is_sync_first_stage [[lindex $members $index] getName]]} {
    incr index -1
  }
  if {$index != $end} {
    set last [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend members $last
  }
  if {[scan_is_sync_first_stage [[lindex $members end] getName]]} {
    error "every flop of a chain is a synchronizer's first stage"
  }
  lappend fixed_chains $members
}
set chains $fixed_chains

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "[slice_register_name [$inst getName]]_scan"]
    $iterm connect $net
  }
  return $net
}

# Cells left driving nothing once a port is taken off their net
proc remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
      foreach input $inputs {
        remove_dangling $input
      }
    }
  }
}

# Stitch
set lengths {}
set chain 0
foreach members $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "the netlist has no scan_in or scan_out port for chain $chain"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      error "[$inst getName] is already in a chain"
    }
    $scan_input connect $net
    set net [output_net $inst QN]
  }
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL"} {
    remove_dangling $old
  }
  $scan_out connect $net
  lappend lengths [llength $members]
  incr chain
}
puts "Scan chains: [llength $chains], lengths $lengths"

# scan_en tree: the buffers and inverter pairs that placement put on the net give
# way to a tree built from the scan flops' locations, at most 24 sinks a leaf, 16
# a buffer above the leaves and 4 further up, to one root buffer on the port. The
# small fanout of the upper levels keeps each of their nets to a part of the core,
# since a net across half of it on the lower layers missed the slew limit even
# behind the strongest buffer. Its buffers are kept from later repairs, which see
# scan_en held at 0 by the functional constraints and would take them out.
set port_net [[$block findBTerm scan_en] getNet]
set sinks {}
set old_buffers {}
set nets [list [list $port_net 0]]
while {[llength $nets] > 0} {
  lassign [lindex $nets end] net inverted
  set nets [lreplace $nets end end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master_name]} {
      lappend old_buffers $inst
      lappend nets [list [[$inst findITerm Y] getNet] $inverted]
    } elseif {[regexp {^INV} $master_name]} {
      lappend old_buffers $inst
      lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    } elseif {$inverted} {
      error "[$inst getName] takes scan_en inverted"
    } else {
      lappend sinks $iterm
    }
  }
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && $net ne $port_net} {
    odb::dbNet_destroy $net
  }
}

# Buffers of the flops' own threshold flavor
regexp {_(ASAP7_75t_[A-Z]+)$} [[[lindex $ordered 0] getMaster] getName] -> flavor
set buffer_name BUFx4_$flavor
set buffer [[ord::get_db] findMaster $buffer_name]
if {$buffer eq "NULL"} {
  error "buffer $buffer_name is not in the libraries"
}

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

proc split_points {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$span_x >= $span_y ? 0 : 1}] $points]
  set half [expr {[llength $points] / 2}]
  return [concat [split_points [lrange $points 0 [expr {$half - 1}]] $limit] \
    [split_points [lrange $points $half end] $limit]]
}

set sinks [lmap iterm $sinks {pin_point $iterm}]
set sink_count [llength $sinks]
set limit 24
set level 0
set buffers 0
set tree {}
while {[llength $sinks] > 1} {
  set next {}
  foreach cluster [split_points $sinks $limit] {
    set name "scan_enable_tree_${level}_[llength $next]"
    set inst [odb::dbInst_create $block $buffer $name]
    set net [odb::dbNet_create $block "scan_enable_${level}_[llength $next]"]
    set x 0
    set y 0
    foreach point $cluster {
      lassign $point px py iterm
      $iterm disconnect
      $iterm connect $net
      incr x $px
      incr y $py
    }
    [$inst findITerm Y] connect $net
    [$inst findITerm A] connect $port_net
    $inst setLocation [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]
    $inst setPlacementStatus PLACED
    lappend tree $inst
    lappend next [pin_point [$inst findITerm A]]
    incr buffers
  }
  set sinks $next
  set limit [expr {$level == 0 ? 16 : 4}]
  incr level
}
foreach point $sinks {
  set iterm [lindex $point 2]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect $port_net
  }
}
foreach inst $tree {
  $inst setDoNotTouch 1
}
puts "Scan enable: $sink_count sinks under $buffers buffers in $level levels"

# Port buffers of the chains
# The flow buffers the ports before global placement, when the scan ports are still
# unconnected, so each chain's ports get their buffers here. They are kept from later
# repairs like the scan_en tree.
set port_buffer [[ord::get_db] findMaster BUFx2_$flavor]
if {$port_buffer eq "NULL"} {
  error "buffer BUFx2_$flavor is not in the libraries"
}
set core [$block getCoreArea]

proc place_at_port {inst bterm core} {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
}

set port_buffers 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$scan_in getNet]
  set inst [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
  set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $port_net
  [$inst findITerm Y] connect $net
  place_at_port $inst $scan_in $core

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set chain_net [$scan_out getNet]
  set inst [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
  set net [odb::dbNet_create $block "scan_out_buffered_$chain"]
  $scan_out disconnect
  $scan_out connect $net
  [$inst findITerm A] connect $chain_net
  [$inst findITerm Y] connect $net
  place_at_port $inst $scan_out $core
  incr port_buffers 2
}
puts "Scan ports: $port_buffers buffers"
