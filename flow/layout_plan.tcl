# Layout plan shared by the layout scripts and the layout checks

set ::slice_count 64
set ::slice_macro_halo 2.0
set ::slice_south_min_rows 8

# Datapath flop columns, west to east. Each entry gives the group, a pattern on the
# flop's name, and expressions over the captures m1, m2, m3 for the column's order
# within its group and for the bit, which selects the band.
set ::slice_columns {
  load     {^u_load\.g_port\[(\d+)\]\.data_q\[(\d+)\]$}                  {$m1}              {$m2}
  regfile  {^u_regfile\.g_entry\[(\d+)\]\.value\[(\d+)\]$}               {$m1}              {$m2}
  operand  {^g_lane\[(\d+)\]\.u_lane\.rr_operand([12])\[(\d+)\]$}        {2 * $m1 + $m2 - 1} {$m3}
  lane     {^g_lane\[(\d+)\]\.u_lane\.ex1_sum\[(\d+)\]$}                 {4 * $m1}          {$m2}
  lane     {^g_lane\[(\d+)\]\.u_lane\.ex1_carry\[(\d+)\]$}               {4 * $m1 + 1}      {$m2}
  lane     {^g_lane\[(\d+)\]\.u_lane\.ex1_shift_operand\[(\d+)\]$}       {4 * $m1 + 2}      {$m2}
  lane     {^g_lane\[(\d+)\]\.u_lane\.ex2_result\[(\d+)\]$}              {4 * $m1 + 3}      {$m2}
  result   {^g_lane\[(\d+)\]\.u_lane\.result_data\[(\d+)\]$}             {$m1}              {$m2}
}
set ::slice_groups {load regfile operand lane result}

# Register name as written in the RTL: no escapes, no cell suffix
proc slice_register_name {inst_name} {
  set name [string map {\\ {}} $inst_name]
  regsub {\$_[A-Za-z0-9_]+$} $name {} name
  return $name
}

# Column of a flop: {group order bit}, or empty for logic outside the datapath
proc slice_column_of {inst_name} {
  set name [slice_register_name $inst_name]
  foreach {group pattern order_expr bit_expr} $::slice_columns {
    set m1 0
    set m2 0
    set m3 0
    if {[regexp $pattern $name -> m1 m2 m3]} {
      return [list $group [expr $order_expr] [expr $bit_expr]]
    }
  }
  return {}
}

# Every datapath flop: dict of group -> order -> list of {bit inst}
proc slice_find_columns {block} {
  set columns [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set column [slice_column_of [$inst getName]]
    if {$column eq {}} {
      continue
    }
    lassign $column group order bit
    set members {}
    if {[dict exists $columns $group $order]} {
      set members [dict get $columns $group $order]
    }
    lappend members [list $bit $inst]
    dict set columns $group $order $members
  }
  return $columns
}

# Band geometry in database units. The bands fill the rows below the macro row
# along the north edge, and the rows left over lie at the south.
proc slice_geometry {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set rows [$block getRows]
  if {[llength $rows] == 0} {
    error "the layout has no rows"
  }
  set row_height [[[lindex $rows 0] getSite] getHeight]

  set macro_height 0
  set macro_width 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro_height [expr {max($macro_height, [[$inst getMaster] getHeight])}]
      set macro_width [expr {max($macro_width, [[$inst getMaster] getWidth])}]
    }
  }
  if {$macro_height == 0} {
    error "the layout has no macros, so the macro row and the bands are undefined"
  }

  set core_rows [expr {([$core yMax] - [$core yMin]) / $row_height}]
  set halo [expr {round($::slice_macro_halo * $dbu)}]
  set macro_rows [expr {int(ceil(double($macro_height + 2 * $halo) / $row_height))}]
  set band_rows [expr {($core_rows - $macro_rows - $::slice_south_min_rows) / $::slice_count}]
  if {$band_rows < 1} {
    error "$core_rows rows leave no room for $::slice_count bands under the macro row"
  }
  set band_height [expr {$band_rows * $row_height}]
  set top_y [expr {[$core yMax] - $macro_rows * $row_height}]
  set base_y [expr {$top_y - $::slice_count * $band_height}]

  return [dict create dbu $dbu row_height $row_height band_rows $band_rows \
    band_height $band_height base_y $base_y top_y $top_y \
    core_lx [$core xMin] core_ly [$core yMin] core_ux [$core xMax] core_uy [$core yMax] \
    macro_height $macro_height macro_width $macro_width halo $halo]
}

# Band of a height, counted on past both ends of the datapath
proc slice_band_of_y {geometry y} {
  return [expr {int(floor(double($y - [dict get $geometry base_y]) / [dict get $geometry band_height]))}]
}

proc slice_band_bounds {geometry band} {
  set low [expr {[dict get $geometry base_y] + $band * [dict get $geometry band_height]}]
  return [list $low [expr {$low + [dict get $geometry band_height]}]]
}

# Macro row along the north-east edge: two payload macros a lane, each in a box of
# its own size and halo, the last box ending at the core's east edge. A strip of
# rows east of the row would be a notch that the macro placer closes to cells.
proc macro_row_slot {geometry slot slots} {
  set box_width [expr {[dict get $geometry macro_width] + 2 * [dict get $geometry halo]}]
  set row_east [dict get $geometry core_ux]
  set row_west [expr {$row_east - $slots * $box_width}]
  set x [expr {$row_west + $slot * $box_width + [dict get $geometry halo]}]
  set y [expr {[dict get $geometry top_y] + [dict get $geometry halo]}]
  return [list $x $y]
}

# Clock port that reaches a clock pin, through buffers, inverters and clock gates
proc clock_root_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL" || $net eq ""} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} {
        continue
      }
      set name [[$input getMTerm] getName]
      if {$name in {A CLK}} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

# Scan flop of the same clock edge and drive; the kit has none with an asynchronous
# reset or with a true output, so those give an empty name
proc scan_twin_name {master_name} {
  if {[regexp {^DFF([HL])QNx([1-3])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    return "SDF${edge}x${drive}_$suffix"
  }
  return ""
}

proc scan_is_scan_flop {master_name} {
  return [regexp {^SDF[HL]x[1-4]_ASAP7_75t_[A-Z]+$} $master_name]
}

# First stage of a two-flop synchronizer, which no scan chain may end on
proc scan_is_sync_first_stage {inst_name} {
  return [regexp {(^|\.)stage1(\[\d+\])?$} [slice_register_name $inst_name]]
}

# Chain order: by band from the south, snaking west to east and back
proc scan_order {geometry insts} {
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set band [slice_band_of_y $geometry [expr {([$box yMin] + [$box yMax]) / 2}]]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$band % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $band $x $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}
