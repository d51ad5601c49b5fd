# Pins by edge and bit order. Load and result data bits enter at the height of
# their slice, issue and dispatch pins sit over their lane's macro pair, and the
# clock enters at the south-west corner.

source [file join [file dirname [info script]] layout_plan.tcl]

set block [ord::get_db_block]
set geometry [slice_geometry $block]
set dbu [dict get $geometry dbu]
set die [$block getDieArea]

# Pins four tracks apart on M4 and M5
set pitch [expr {round(0.192 * $dbu)}]
set horizontal_layer M4
set vertical_layer M5

proc place_edge_pin {name layer x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {[$block findBTerm $name] eq "NULL"} {
    error "port $name is not in the netlist"
  }
  place_pin -pin_name $name -layer $layer -force_to_die_boundary \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set lanes 0
while {[$block findBTerm "result_valid\[$lanes\]"] ne "NULL"} {
  incr lanes
}
if {$lanes == 0} {
  error "no result_valid ports, so the lane count is unknown"
}

# West edge: load data in the bands
for {set bit 0} {$bit < $::slice_count} {incr bit} {
  lassign [slice_band_bounds $geometry $bit] low high
  foreach load {0 1} {
    set y [expr {$low + ($load + 1) * ($high - $low) / 3}]
    place_edge_pin "load_data\[[expr {64 * $load + $bit}]\]" $horizontal_layer [$die xMin] $y
  }
}

# West edge: load control above the datapath
set y [expr {[dict get $geometry top_y] + $pitch}]
foreach load {0 1} {
  place_edge_pin "load_valid\[$load\]" $horizontal_layer [$die xMin] $y
  incr y $pitch
  for {set bit 0} {$bit < 6} {incr bit} {
    place_edge_pin "load_tag\[[expr {6 * $load + $bit}]\]" $horizontal_layer [$die xMin] $y
    incr y $pitch
  }
}

# East edge: every lane's result data in the bands
for {set bit 0} {$bit < $::slice_count} {incr bit} {
  lassign [slice_band_bounds $geometry $bit] low high
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set y [expr {$low + ($lane + 1) * ($high - $low) / ($lanes + 1)}]
    place_edge_pin "result_data\[[expr {64 * $lane + $bit}]\]" $horizontal_layer [$die xMax] $y
  }
}

# East edge: result control above the datapath, by lane
set y [expr {[dict get $geometry top_y] + $pitch}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set names [list "result_valid\[$lane\]" "result_write\[$lane\]" "result_taken\[$lane\]"]
  for {set bit 0} {$bit < 6} {incr bit} {
    lappend names "result_tag\[[expr {6 * $lane + $bit}]\]"
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend names "result_rob\[[expr {8 * $lane + $bit}]\]"
  }
  foreach name $names {
    place_edge_pin $name $horizontal_layer [$die xMax] $y
    incr y $pitch
  }
}

# North edge: issue and dispatch over each lane's macro pair
set north_fields {
  issue_valid 1 issue_entry 5 issue_src1_sel 4 issue_src2_sel 4
  dispatch_valid 1 dispatch_entry 5 dispatch_op 10 dispatch_imm 32
  dispatch_src1_tag 6 dispatch_src2_tag 6 dispatch_dst_tag 6 dispatch_rob 8
}
set group_width 0
foreach {field width} $north_fields {
  incr group_width $width
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lassign [macro_row_slot $geometry [expr {2 * $lane}] [expr {2 * $lanes}]] west_x
  lassign [macro_row_slot $geometry [expr {2 * $lane + 1}] [expr {2 * $lanes}]] east_x
  set center [expr {($west_x + $east_x + [dict get $geometry macro_width]) / 2}]
  set x [expr {$center - ($group_width - 1) * $pitch / 2}]
  foreach {field width} $north_fields {
    for {set bit 0} {$bit < $width} {incr bit} {
      place_edge_pin "$field\[[expr {$width * $lane + $bit}]\]" $vertical_layer $x [$die yMax]
      incr x $pitch
    }
  }
}

# South edge: the core clock at the corner, then reset, scan and APB
set x [expr {[dict get $geometry core_lx] + round(0.5 * $dbu)}]
place_edge_pin clk $vertical_layer $x [$die yMin]
incr x [expr {4 * $pitch}]
set south_names {rst_n scan_en}
for {set chain 0} {$chain < 17} {incr chain} {
  lappend south_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend south_names presetn
foreach name $south_names {
  place_edge_pin $name $vertical_layer $x [$die yMin]
  incr x $pitch
}
incr x [expr {3 * $pitch}]
place_edge_pin pclk $vertical_layer $x [$die yMin]
incr x [expr {4 * $pitch}]
set apb_names {apb_psel apb_penable apb_pwrite}
foreach {field width} {apb_paddr 12 apb_pwdata 32 apb_prdata 32} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend apb_names "$field\[$bit\]"
  }
}
lappend apb_names apb_pready apb_pslverr
foreach name $apb_names {
  place_edge_pin $name $vertical_layer $x [$die yMin]
  incr x $pitch
}

# Every port has its place
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no place in the pin plan"
  }
  incr count
}
puts "Pins: $count placed for $lanes lanes"
