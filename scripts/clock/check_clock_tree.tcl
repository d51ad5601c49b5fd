# Clock insertion delay, skew and port register spread of a layout after clock tree
# synthesis, in one mode at one corner: exit 0 on a pass, 1 on a miss, 2 when it
# cannot judge

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc cannot_judge {message} {
  puts "FAIL clock: cannot check: $message"
  exit 2
}

# Clock network cells
proc is_tree_cell {master} {
  return [regexp {^(BUF|HB|INV|CKINV)[^_]*_ASAP7} [$master getName]]
}

proc is_clock_gate {master} {
  return [expr {[$master findMTerm GCLK] ne "NULL"}]
}

proc is_register {master} {
  return [expr {[$master findMTerm CLK] ne "NULL" && ![is_clock_gate $master] && ![$master isBlock]}]
}

proc pin_direction {iterm} {
  return [[$iterm getMTerm] getIoType]
}

# The layout escapes the brackets of flattened names, which the timing graph does not
proc sta_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[pin_direction $iterm] eq "OUTPUT"} {
      return [[$iterm getMTerm] getName]
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[pin_direction $iterm] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Clock pins behind a net, each with whether a buffer or inverter lies on its way and
# whether it belongs to a macro
proc clock_sinks {net buffered} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[pin_direction $iterm] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    dict set ::clock_network [$inst getName] 1
    if {[is_tree_cell $master]} {
      set output [output_net $inst]
      if {$output ne "NULL"} {
        dict set ::clock_drivers "[sta_name $inst]/[output_pin $inst]" 1
        lappend sinks {*}[clock_sinks $output 1]
      }
    } elseif {[is_clock_gate $master]} {
      if {[[$iterm getMTerm] getName] eq "CLK" && [output_net $inst] ne "NULL"} {
        dict set ::clock_drivers "[sta_name $inst]/GCLK" 1
        lappend sinks {*}[clock_sinks [output_net $inst] $buffered]
      }
    } else {
      lappend sinks [list "[sta_name $inst]/[[$iterm getMTerm] getName]" $buffered [$master isBlock]]
    }
  }
  return $sinks
}

# Registers that a net reaches through combinational cells, on their data inputs
proc registers_behind {net depth} {
  set found {}
  if {$depth > 6} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[pin_direction $iterm] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_register $master]} {
      if {[[$iterm getMTerm] getName] ni {SI SE CLK}} {
        lappend found "[sta_name $inst]/CLK"
      }
    } elseif {![$master isBlock] && ![is_clock_gate $master] && [output_net $inst] ne "NULL"} {
      lappend found {*}[registers_behind [output_net $inst] [expr {$depth + 1}]]
    }
  }
  return $found
}

# Registers that drive a net through combinational cells
proc registers_before {net depth} {
  set found {}
  if {$depth > 6} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[pin_direction $iterm] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_register $master]} {
      lappend found "[sta_name $inst]/CLK"
    } elseif {![$master isBlock]} {
      foreach input [$inst getITerms] {
        if {[pin_direction $input] eq "INPUT" && [$input getNet] ne "NULL"} {
          lappend found {*}[registers_before [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

proc corner_libraries {lib_dir corner} {
  set files {}
  foreach flavor {LVT RVT SLVT} {
    lappend files \
      [file join $lib_dir asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib] \
      [file join $lib_dir asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz] \
      [file join $lib_dir asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz] \
      [file join $lib_dir asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz] \
      [file join $lib_dir asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz]
  }
  # The payload macro has a typical view only, which both corners take
  lappend files [file join $lib_dir fakeregfile_32x46.lib]
  return $files
}

# Rising clock edge at a pin, early and late, in the constraints' time unit
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach bound {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $bound]
    if {$path eq "NULL" || $path eq ""} {
      error "no clock arrives at [get_full_name $pin]"
    }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  return $times
}

proc check {} {
  set def [setting CHECK_DEF]
  set platform [setting PLATFORM_DIR [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]]
  set func_sdc [setting CLOCK_FUNC_SDC constraints/iex_func.sdc]
  set shift_sdc [setting CLOCK_SHIFT_SDC constraints/iex_shift.sdc]
  set insertion_limit [setting CLOCK_INSERTION_MAX 380]
  set skew_limit [setting CLOCK_SKEW_MAX 60]
  set spread_limit [setting CLOCK_PORT_SPREAD_MAX 30]
  foreach file [list $def $func_sdc $shift_sdc] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }

  # Layout
  read_lef [file join $platform lef asap7_tech_1x_201209.lef]
  foreach flavor {R L SL} {
    read_lef [file join $platform lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
  }
  read_lef [file join $platform lef fakeregfile_32x46.lef]
  read_def $def
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    error "$def holds no design"
  }

  set ::clock_network [dict create]
  set ::clock_drivers [dict create clk 1 pclk 1]

  # Tree or none
  # A clock pin that no buffer or inverter drives hangs on the port's own net, or behind
  # a clock gate alone, so that clock has no tree to measure yet.
  set macro_names [dict create]
  foreach port {clk pclk} {
    dict set macro_names $port {}
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "the layout has no clock port $port"
    }
    set sinks [clock_sinks [$bterm getNet] 0]
    set bare [lsearch -all -inline -index 1 $sinks 0]
    puts [format "%-5s %6d clock pins, %6d of them behind no clock buffer" $port [llength $sinks] [llength $bare]]
    if {[llength $sinks] == 0} {
      error "clock $port reaches no clock pins"
    }
    if {[llength $bare] > 0} {
      puts "FAIL clock: no tree: [llength $bare] clock pins of $port, such as [lindex $bare 0 0], hang on the port or a clock gate alone"
      exit 2
    }
    foreach sink [lsearch -all -inline -index 2 $sinks 1] {
      dict lappend macro_names $port [lindex $sink 0]
    }
  }

  # Port registers
  # A port register is the first register behind an interface input, or the last one
  # before an interface output. Clock, reset and scan ports have none.
  set port_registers [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(dispatch|issue|load|result|apb)_} $name] || [$bterm getNet] eq "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set registers [registers_behind [$bterm getNet] 0]
    } else {
      set registers [registers_before [$bterm getNet] 0]
    }
    if {[llength $registers] == 0} {
      error "port $name reaches no register"
    }
    foreach register $registers {
      dict set port_registers $register 1
    }
  }
  puts "[dict size $port_registers] port registers"

  # Libraries and constraints of the one mode and corner
  set mode [setting CLOCK_MODE]
  set corner [setting CLOCK_CORNER]
  if {$mode ni {func shift} || $corner ni {SS FF}} {
    error "CLOCK_MODE must be func or shift and CLOCK_CORNER SS or FF"
  }
  foreach file [corner_libraries [file join $platform lib NLDM] $corner] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
    read_liberty $file
  }
  read_sdc [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]

  # Only the clock network is timed
  # Every cell off the clock network leaves this copy of the layout. A clock arrival
  # depends only on the tree's cells, its wires and the clock pins that load it, and the
  # data paths of the whole block took two minutes a corner to time.
  set removed 0
  foreach inst [$block getInsts] {
    if {![dict exists $::clock_network [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "$removed cells off the clock network left out, [dict size $::clock_network] kept"

  # Parasitics
  # Without an extracted SPEF the wires are estimated from placement, with clock nets at
  # the M5 values that the tree is built for.
  source [file join $platform setRC.tcl]
  set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER M5]
  if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    if {![file readable $::env(CLOCK_SPEF)]} {
      error "cannot read $::env(CLOCK_SPEF)"
    }
    read_spef $::env(CLOCK_SPEF)
    puts "parasitics from $::env(CLOCK_SPEF)"

    # Every net of the clock network must be in the SPEF. The cells left out above
    # give warnings as the SPEF names them, and their nets count as unannotated.
    sta::with_output_to_variable report [list report_parasitic_annotation -report_unannotated]
    foreach line [split $report \n] {
      set driver [string map {\\ ""} [string trim $line]]
      if {[dict exists $::clock_drivers $driver]} {
        error "the clock net that $driver drives has no parasitics in $::env(CLOCK_SPEF)"
      }
    }
  } else {
    estimate_parasitics -placement
    puts "parasitics estimated from placement"
  }
  set_propagated_clock [all_clocks]
  sta::find_timing_cmd 1

  # Measurement
  # Insertion delay is the latest late arrival. Skew and port spread take each pin's
  # arrival midway between early and late, so that the derates for variation do not
  # count as skew. The spread is taken around the mean of the registers alone.
  set misses {}
  puts [format "%-6s %-6s %-5s %6s %9s %8s %8s %6s %8s" mode corner clock pins insertion skew mean ports spread]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set pins {}
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
      dict set pins [get_full_name $pin] $pin
    }
    set register_count [dict size $pins]
    if {$register_count == 0} {
      error "clock $clock_name reaches no registers"
    }
    foreach name [dict get $macro_names $clock_name] {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        error "no single pin $name in the timing graph"
      }
      dict set pins [get_full_name $pin] $pin
    }

    set latest -1e9
    set earliest 1e9
    set largest -1e9
    set register_sum 0.0
    set middles [dict create]
    dict for {name pin} $pins {
      lassign [clock_arrival $pin] early late
      set early [expr {$early - $edge}]
      set late [expr {$late - $edge}]
      set middle [expr {($early + $late) / 2.0}]
      if {$late > $latest} {
        set latest $late
        set latest_pin $name
      }
      set earliest [expr {min($earliest, $middle)}]
      set largest [expr {max($largest, $middle)}]
      set cell [[sta::sta_to_db_inst [$pin instance]] getMaster]
      if {![$cell isBlock]} {
        set register_sum [expr {$register_sum + $middle}]
        dict set middles $name $middle
      }
    }
    set mean [expr {$register_sum / [dict size $middles]}]
    set skew [expr {$largest - $earliest}]

    set spread 0.0
    set ports 0
    set worst_port ""
    dict for {name middle} $middles {
      if {[dict exists $port_registers $name]} {
        incr ports
        if {abs($middle - $mean) > $spread} {
          set spread [expr {abs($middle - $mean)}]
          set worst_port $name
        }
      }
    }

    puts [format "%-6s %-6s %-5s %6d %9.1f %8.1f %8.1f %6d %8.1f" $mode $corner $clock_name \
      [dict size $pins] $latest $skew $mean $ports $spread]
    if {$latest > $insertion_limit} {
      lappend misses [format "%s %s %s: insertion delay %.1f ps at %s is over %s ps" \
        $mode $corner $clock_name $latest $latest_pin $insertion_limit]
    }
    if {$skew > $skew_limit} {
      lappend misses [format "%s %s %s: skew %.1f ps is over %s ps" \
        $mode $corner $clock_name $skew $skew_limit]
    }
    if {$ports == 0} {
      lappend misses "$mode $corner $clock_name: no port registers found"
    } elseif {$spread > $spread_limit} {
      lappend misses [format "%s %s %s: port register %s is %.1f ps from the mean, over %s ps" \
        $mode $corner $clock_name $worst_port $spread $spread_limit]
    }
  }
  return $misses
}

if {[catch {check} misses]} {
  cannot_judge $misses
}
if {[llength $misses] > 0} {
  foreach miss $misses {
    puts "  $miss"
  }
  puts "FAIL clock: [llength $misses] misses"
  exit 1
}
puts "PASS clock: insertion, skew and port spread within [setting CLOCK_INSERTION_MAX 380],\
  [setting CLOCK_SKEW_MAX 60] and [setting CLOCK_PORT_SPREAD_MAX 30] ps"
exit 0
