# Abstract LEF against the final layout's outline, the netlist's ports and the pin plan

source [file join [file dirname [info script]] common.tcl]

set ::pin_plan {
  {^(issue|dispatch)_} north M5
  {^load_} west M4
  {^result_} east M4
  {^(apb|scan)_} south M5
  {^(clk|rst_n|pclk|presetn)$} south M5
}
set ::signal_layers {M1 M2 M3 M4 M5 M6 M7}
set ::supply_layer M9
set ::clock_corner_reach 10.0

# Die outline in microns, from the header of the final DEF
proc def_outline {path} {
  set file [open $path]
  set units ""
  set outline ""
  while {[gets $file line] >= 0} {
    regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units
    if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> lx ly ux uy]} {
      set outline [list $lx $ly $ux $uy]
      break
    }
    if {[regexp {^\s*(COMPONENTS|ROWS)\s} $line]} {
      break
    }
  }
  close $file
  if {$units eq "" || $outline eq ""} {
    error "$path gives no UNITS and DIEAREA in its header"
  }
  lassign $outline lx ly ux uy
  return [list [expr {double($ux - $lx) / $units}] [expr {double($uy - $ly) / $units}]]
}

proc edge_of {box width height} {
  if {[$box xMin] == 0} {
    return west
  } elseif {[$box xMax] == $width} {
    return east
  } elseif {[$box yMin] == 0} {
    return south
  } elseif {[$box yMax] == $height} {
    return north
  }
  return inside
}

proc check {} {
  set ports [netlist_ports [view_file VIEW_NETLIST]]
  lassign [def_outline [view_file LAYOUT_DEF]] die_width die_height
  set platform [setting PLATFORM_DIR]
  read_lef [file join $platform lef asap7_tech_1x_201209.lef]
  set lef [view_file VIEW_LEF]
  if {[catch {read_lef $lef} message]} {
    error "$lef does not load: $message"
  }
  set master [[ord::get_db] findMaster iex]
  if {$master eq "NULL"} {
    error "$lef holds no macro iex"
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set violations {}

  # Outline
  set width [$master getWidth]
  set height [$master getHeight]
  puts [format "outline %.3f x %.3f um, final layout %.3f x %.3f um" \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] $die_width $die_height]
  if {$width != round($die_width * $dbu) || $height != round($die_height * $dbu)} {
    lappend violations "SIZE is not the die outline of the final layout"
  }

  # Signal pins by edge and layer
  set positions [dict create]
  set edge_count [dict create north 0 west 0 east 0 south 0]
  foreach port $ports {
    lassign $port name direction
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      lappend violations "port $name of the netlist has no pin"
      continue
    }
    if {[string tolower [$mterm getIoType]] ne $direction} {
      lappend violations "pin $name is [$mterm getIoType], the netlist's port is $direction"
    }
    set expected ""
    foreach {pattern side layer} $::pin_plan {
      if {[regexp $pattern $name]} {
        set expected $side
        set expected_layer $layer
        break
      }
    }
    if {$expected eq ""} {
      lappend violations "port $name has no edge in the pin plan"
      continue
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    if {[llength $boxes] == 0} {
      lappend violations "pin $name has no shape"
      continue
    }
    foreach box $boxes {
      set side [edge_of $box $width $height]
      set layer [[$box getTechLayer] getName]
      if {$side ne $expected} {
        lappend violations "pin $name is on the $side edge, not the $expected"
      }
      if {$layer ne $expected_layer} {
        lappend violations "pin $name is on $layer, not $expected_layer"
      }
    }
    set box [lindex $boxes 0]
    dict set positions $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict incr edge_count $expected
  }
  puts "[llength $ports] ports: [join [lmap {side count} $edge_count {format {%d %s} $count $side}] {, }]"

  # Pins that the netlist does not have
  set netlist_names [dict create]
  foreach port $ports {
    dict set netlist_names [lindex $port 0] 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && ![dict exists $netlist_names [$mterm getName]]} {
      lappend violations "pin [$mterm getName] is not a port of the netlist"
    }
  }

  # Load and result data in bit order, south to north, 64 bits a port
  foreach {bus words} {load_data 2 result_data 5} {
    for {set word 0} {$word < $words} {incr word} {
      for {set bit 1} {$bit < 64} {incr bit} {
        set lower "$bus\[[expr {64 * $word + $bit - 1}]\]"
        set upper "$bus\[[expr {64 * $word + $bit}]\]"
        if {![dict exists $positions $lower] || ![dict exists $positions $upper]} {
          continue
        }
        if {[lindex [dict get $positions $upper] 1] <= [lindex [dict get $positions $lower] 1]} {
          lappend violations "pin $upper is not north of $lower"
        }
      }
    }
  }

  # Core clock at the south-west corner
  if {[dict exists $positions clk]} {
    set reach [expr {double([lindex [dict get $positions clk] 0]) / $dbu}]
    puts [format "clk %.2f um from the south-west corner" $reach]
    if {$reach > $::clock_corner_reach} {
      lappend violations [format "clk is %.2f um from the south-west corner" $reach]
    }
  }

  # Supplies on the top layer
  foreach {supply type} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $supply]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
      lappend violations "no $type pin $supply"
      continue
    }
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr shapes
        if {[[$box getTechLayer] getName] ne $::supply_layer} {
          lappend violations "$supply has a shape on [[$box getTechLayer] getName], not $::supply_layer"
        }
      }
    }
    puts "$supply: $shapes shapes"
    if {$shapes == 0} {
      lappend violations "$supply has no shape"
    }
  }

  # Obstructions over the signal layers
  set obstructed {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      lappend obstructed [$layer getName]
    }
  }
  set obstructed [lsort -unique $obstructed]
  puts "obstructions on [join $obstructed {, }]"
  foreach layer $::signal_layers {
    if {$layer ni $obstructed} {
      lappend violations "no obstruction on $layer"
    }
  }
  return $violations
}

run_check lef check
