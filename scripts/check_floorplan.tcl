# Floorplan and scan targets of a placed or routed layout, and of the flow's
# settings: outline, macro orientation and keep-outs, pin sides, scan chains and
# the scan enable tree, and the routing layers.

source [file join [file dirname [info script]] load_layout.tcl]

set ::pin_sides {
  {^(issue|dispatch)_} north
  {^load_} west
  {^result_} east
  {^(apb|scan)_} south
  {^(clk|rst_n|pclk|presetn)$} south
}
set ::pin_layers {north M5 south M5 west M4 east M4}
set ::clock_corner_reach 10.0
set ::scan_enable_fanout 32
set ::signal_layers {M1 M2 M3 M4 M5 M6 M7}

# Settings

proc read_settings {path} {
  set settings [dict create]
  set file [open $path]
  foreach line [split [read $file] \n] {
    regsub {#.*$} $line {} line
    if {[regexp {^\s*include\s+(?:.*[/)\s])?([^/)\s]+\.mk)\s*$} $line -> included]} {
      set settings [dict merge $settings [read_settings [file join [file dirname $path] $included]]]
    } elseif {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=(.*)$} $line -> name value]} {
      dict set settings $name [string trim $value]
    }
  }
  close $file
  return $settings
}

proc check_settings {} {
  if {![info exists ::env(CHECK_CONFIG)]} {
    error "CHECK_CONFIG names no flow settings"
  }
  set settings [read_settings $::env(CHECK_CONFIG)]
  set violations {}
  set expected {
    CORE_UTILIZATION 56
    MACRO_PLACE_HALO {2 2}
    MACRO_ROWS_HALO_X 2
    MACRO_ROWS_HALO_Y 2
    MAX_ROUTING_LAYER M7
  }
  dict for {name value} $expected {
    if {![dict exists $settings $name]} {
      lappend violations "the flow sets no $name"
    } elseif {[dict get $settings $name] != $value} {
      lappend violations "the flow sets $name to [dict get $settings $name], not $value"
    }
  }
  if {[dict exists $settings MIN_ROUTING_LAYER]
      && [dict get $settings MIN_ROUTING_LAYER] ni $::signal_layers} {
    lappend violations "the flow's lowest routing layer [dict get $settings MIN_ROUTING_LAYER] is not a signal layer"
  }
  if {![dict exists $settings CORE_ASPECT_RATIO]} {
    lappend violations "the flow sets no CORE_ASPECT_RATIO"
  } elseif {abs([dict get $settings CORE_ASPECT_RATIO] * 1.5 - 1.0) > 0.01} {
    lappend violations "the flow's CORE_ASPECT_RATIO [dict get $settings CORE_ASPECT_RATIO] is not 1 / 1.5"
  }
  return $violations
}

# Outline
# The die is 1.5 times as wide as tall within one site's width. A row of signoff/pending under
# the key floorplan_die_ratio leaves a miss of the die's ratio open, and fails the check once
# the die meets the ratio, so that the row is removed.

set ::die_ratio_key floorplan_die_ratio

proc pending_reason {key} {
  set path [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
  if {![file exists $path]} {
    return ""
  }
  set file [open $path]
  set reason ""
  foreach line [split [read $file] \n] {
    if {[lindex [split [string trim $line]] 0] eq $key} {
      set reason [string trim [string range [string trim $line] [string length $key] end]]
    }
  }
  close $file
  return $reason
}

proc check_outline {block} {
  set violations {}
  set core [$block getCoreArea]
  set ratio [expr {double([$core dx]) / [$core dy]}]
  puts [format "core %.3f x %.3f um, %.3f times as wide as tall" \
    [microns $block [$core dx]] [microns $block [$core dy]] $ratio]
  if {abs($ratio - 1.5) > 0.02} {
    lappend violations [format "the core is %.3f times as wide as tall, not 1.5" $ratio]
  }

  set die [$block getDieArea]
  set die_ratio [expr {double([$die dx]) / [$die dy]}]
  set die_text [format "the die is %.3f x %.3f um, %.3f times as wide as tall" \
    [microns $block [$die dx]] [microns $block [$die dy]] $die_ratio]
  puts $die_text
  set reason [pending_reason $::die_ratio_key]
  if {abs($die_ratio - 1.5) > 0.001} {
    if {$reason eq ""} {
      lappend violations "$die_text, not 1.5"
    } else {
      puts "OPEN $::die_ratio_key: $die_text, not 1.5, as signoff/pending lists"
    }
  } elseif {$reason ne ""} {
    lappend violations "signoff/pending lists $::die_ratio_key, but $die_text"
  }
  return $violations
}

# Macros: orientation, fixed, and a keep-out of the halo around each

proc check_macros {block} {
  set halo [expr {round($::slice_macro_halo * [$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set violations {}
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
      lappend violations "macro $name is turned [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend violations "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] $name]
    if {[lindex $keepout 0] < [$core xMin] || [lindex $keepout 1] < [$core yMin]
        || [lindex $keepout 2] > [$core xMax] || [lindex $keepout 3] > [$core yMax]} {
      lappend violations "macro $name is closer than its halo to the core edge"
    }
    lappend keepouts $keepout
  }
  if {[llength $keepouts] == 0} {
    lappend violations "the layout has no macros"
  }

  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout lx ly ux uy macro
      if {$macro eq [$inst getName]} {
        continue
      }
      if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
        lappend violations "[$inst getName] lies within the halo of macro $macro"
      }
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach keepout $keepouts {
      lassign $keepout lx ly ux uy macro
      if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
        lappend violations "row [$row getName] runs into the halo of macro $macro"
      }
    }
  }
  puts "[llength $keepouts] macros"
  return $violations
}

# Pins: side and layer by interface, data bits in their bands, clock at the corner

proc check_pins {block geometry} {
  set die [$block getDieArea]
  set violations {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set expected ""
    foreach {pattern side} $::pin_sides {
      if {[regexp $pattern $name]} {
        set expected $side
        break
      }
    }
    if {$expected eq ""} {
      lappend violations "port $name has no side in the pin plan"
      continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      lappend violations "port $name is not placed"
      continue
    }
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set side ""
        if {[$box xMin] == [$die xMin]} {
          set side west
        } elseif {[$box xMax] == [$die xMax]} {
          set side east
        } elseif {[$box yMin] == [$die yMin]} {
          set side south
        } elseif {[$box yMax] == [$die yMax]} {
          set side north
        }
        if {$side ne $expected} {
          lappend violations "port $name is on the [expr {$side eq {} ? {inside} : $side}] edge, not the $expected"
        }
        if {$layer ne [dict get $::pin_layers $expected]} {
          lappend violations "port $name is on $layer, not [dict get $::pin_layers $expected]"
        }
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[regexp {^(load|result)_data\[(\d+)\]$} $name -> kind index]} {
          set bit [expr {$index % $::slice_count}]
          lassign [slice_band_bounds $geometry $bit] low high
          if {$y < $low || $y > $high} {
            lappend violations [format "port %s at y %.3f is outside band %d" $name [microns $block $y] $bit]
          }
        }
        if {$name eq "clk" && [microns $block [expr {$x - [$die xMin]}]] > $::clock_corner_reach} {
          lappend violations [format "clk is %.1f um from the south-west corner" [microns $block [expr {$x - [$die xMin]}]]]
        }
      }
    }
    incr count
  }
  puts "$count ports"
  return $violations
}

# Routing layers: signal wires on M1 to M7 only, M8 and M9 for the supplies

proc check_layers {block} {
  set tech [[ord::get_db] getTech]
  set violations {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          continue
        }
        set layer [[$sbox getTechLayer] getName]
        if {$layer ni $::signal_layers} {
          lappend violations "special wire of signal net [$net getName] on $layer"
        }
      }
    }
  }

  # Routed signal nets, read from the file's NETS section
  set file [open $::env(CHECK_DEF)]
  set section ""
  set net ""
  set wires 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(NETS|SPECIALNETS)\s+\d+} $line -> section]} {
      continue
    }
    if {[regexp {^\s*END\s+(NETS|SPECIALNETS)} $line]} {
      set section ""
      continue
    }
    if {$section ne "NETS"} {
      continue
    }
    regexp {^\s*-\s+(\S+)} $line -> net
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)} $line] {
      incr wires
      if {$layer ni $::signal_layers} {
        lappend violations "net $net is routed on $layer"
      }
    }
    foreach {match via} [regexp -all -inline {\)\s+([A-Za-z_][^\s;()]*)} $line] {
      if {$via in {NEW ROUTED FIXED COVER MASK RECT VIRTUAL}} {
        continue
      }
      set top ""
      if {[$block findVia $via] ne "NULL"} {
        set top [[[$block findVia $via] getTopLayer] getName]
      } elseif {[$tech findVia $via] ne "NULL"} {
        set top [[[$tech findVia $via] getTopLayer] getName]
      }
      if {$top ne "" && $top ni $::signal_layers} {
        lappend violations "net $net has via $via up to $top"
      }
    }
  }
  close $file
  puts "$wires routed signal wire segments"
  return $violations
}

# Scan chains traced from each scan input through buffers and inverters

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc chain_successors {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [scan_is_scan_flop [[$inst getMaster] getName]]} {
        lappend found $iterm
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc check_chains {block} {
  set violations {}
  set scan_flops [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[scan_is_scan_flop [$master getName]]} {
      dict set scan_flops $inst 0
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend violations "[$inst getName] is a [$master getName], not a scan flop"
    }
  }

  set lengths {}
  set previous_bit -1
  for {set chain 0} {$chain < 17} {incr chain} {
    set domain [expr {$chain < 16 ? "clk" : "pclk"}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      lappend violations "chain $chain has no scan input"
      lappend lengths 0
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set last ""
    set ended 0
    set chain_bit -1
    while {1} {
      set next [chain_successors $net]
      if {[llength $next] != 1} {
        lappend violations "chain $chain forks or stops after [expr {$last eq {} ? {its input} : [$last getName]}] ([llength $next] successors)"
        break
      }
      set item [lindex $next 0]
      if {[string match *dbBTerm* $item]} {
        if {[$item getName] ne "scan_out\[$chain\]"} {
          lappend violations "chain $chain ends on port [$item getName]"
        }
        set ended 1
        break
      }
      set inst [$item getInst]
      if {[dict get $scan_flops $inst]} {
        lappend violations "chain $chain passes [$inst getName] a second time"
        break
      }
      dict set scan_flops $inst 1
      incr length
      set last $inst
      set root [clock_root_port [$inst findITerm CLK]]
      if {$root ne $domain} {
        lappend violations "chain $chain on $domain holds [$inst getName], clocked from '$root'"
      }
      set column [slice_column_of [$inst getName]]
      if {$column ne {} && $domain eq "clk"} {
        set bit [lindex $column 2]
        if {$bit < $previous_bit} {
          lappend violations "chain $chain takes [$inst getName] of bit $bit after bit $previous_bit"
        }
        set previous_bit $bit
      }
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend violations "chain $chain stops at [$inst getName], whose output is open"
        break
      }
    }
    if {$ended && $last ne "" && [scan_is_sync_first_stage [$last getName]]} {
      lappend violations "chain $chain ends on synchronizer stage [$last getName]"
    }
    if {$ended && $length == 0} {
      lappend violations "chain $chain holds no flops"
    }
    lappend lengths $length
  }

  set unchained 0
  dict for {inst used} $scan_flops {
    if {!$used} {
      incr unchained
      if {$unchained <= 5} {
        lappend violations "[$inst getName] is in no chain"
      }
    }
  }
  if {$unchained > 5} {
    lappend violations "and [expr {$unchained - 5}] more scan flops in no chain"
  }
  puts "scan chains: lengths $lengths"
  return $violations
}

# scan_en reaches every scan enable through a tree of buffers

proc check_scan_enable {block} {
  set violations {}
  set port [$block findBTerm scan_en]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return [list "scan_en drives nothing"]
  }
  set reached [dict create]
  set nets [list [list [$port getNet] 0 0]]
  set buffers 0
  set depth 0
  set widest 0
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net level inverted
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
        incr buffers
        set depth [expr {max($depth, $level + 1)}]
        set flip [expr {[regexp {^(INV|CKINV)} $master_name] ? !$inverted : $inverted}]
        lappend nets [list [[$inst findITerm Y] getNet] [expr {$level + 1}] $flip]
      } elseif {$inverted} {
        lappend violations "[$inst getName] takes scan_en inverted"
      } else {
        dict set reached $iterm 1
      }
    }
    set widest [expr {max($widest, $loads)}]
    if {$loads > $::scan_enable_fanout} {
      lappend violations "scan_en tree net [$net getName] has $loads loads"
    }
  }
  set missing 0
  foreach inst [$block getInsts] {
    if {[scan_is_scan_flop [[$inst getMaster] getName]]
        && ![dict exists $reached [$inst findITerm SE]]} {
      incr missing
    }
  }
  if {$missing > 0} {
    lappend violations "$missing scan enables are not reached from scan_en through buffers"
  }
  puts "scan_en: [dict size $reached] enables under $buffers buffers, $depth levels, at most $widest loads a net"
  return $violations
}

# At most ten violations of each part are told, and the rest counted
proc capped {violations} {
  if {[llength $violations] <= 10} {
    return $violations
  }
  return [concat [lrange $violations 0 9] [list "and [expr {[llength $violations] - 10}] more like these"]]
}

proc check {} {
  set violations [capped [check_settings]]
  set block [load_layout]
  set geometry [slice_geometry $block]
  lappend violations {*}[capped [check_outline $block]]
  lappend violations {*}[capped [check_macros $block]]
  lappend violations {*}[capped [check_pins $block $geometry]]
  lappend violations {*}[capped [check_layers $block]]
  lappend violations {*}[capped [check_chains $block]]
  lappend violations {*}[capped [check_scan_enable $block]]
  return $violations
}

run_check floorplan check
