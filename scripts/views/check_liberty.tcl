# Liberty timing model against the netlist's ports and the block's own timing of its ports

source [file join [file dirname [info script]] common.tcl]

# Ports without the usual arcs
# The resets have setup arcs alone, because the constraints cut the hold checks of their
# asynchronous paths. The scan enable is held in both modes, low or high, so it has none.
set ::reset_ports {rst_n {clk} presetn {clk pclk}}
set ::clock_ports {clk pclk}
set ::constant_ports {scan_en}

proc arc_roles {cell} {
  set roles [dict create]
  foreach arc_set [$cell timing_arc_sets] {
    set to [[$arc_set to] name]
    set role [$arc_set role]
    if {$role eq "Reg Clk to Q"} {
      set role output
    }
    set from [$arc_set from]
    if {$from eq "NULL"} {
      dict lappend roles $to $role
    } else {
      dict lappend roles $to "$role [$from name]"
    }
  }
  return $roles
}

# Largest minimum period of a clock pin in the model's text, in ps
proc model_min_period {path clock} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "$path does not count time in ps"
  }
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} {
    return ""
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  if {$end < 0} {
    set end [string length $text]
  }
  set largest ""
  set inside 0
  foreach line [split [string range $text $start [expr {$end - 1}]] \n] {
    if {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
      set inside [expr {$type eq "minimum_period"}]
    } elseif {$inside && [regexp {values\("([-0-9.eE+]+)"\)} $line -> value]} {
      if {$largest eq "" || $value > $largest} {
        set largest $value
      }
    }
  }
  return $largest
}

proc model_library {path} {
  set file [open $path]
  set text [read $file 4096]
  close $file
  if {![regexp {library\s*\(\s*"?(\w+)"?\s*\)} $text -> name]} {
    error "$path names no library"
  }
  return $name
}

# Top-level copy of the block, one instance with every port brought out by name
proc write_wrapper {path ports} {
  set directions [dict create]
  set bits [dict create]
  foreach port $ports {
    lassign $port name direction
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> name bit]} {
      dict lappend bits $name $bit
    }
    dict set directions $name $direction
  }
  set file [open $path w]
  puts $file "module view_top ([join [dict keys $directions] {, }]);"
  dict for {name direction} $directions {
    if {[dict exists $bits $name]} {
      set range [lsort -integer [dict get $bits $name]]
      puts $file "  $direction \[[lindex $range end]:[lindex $range 0]\] $name;"
    } else {
      puts $file "  $direction $name;"
    }
  }
  puts $file "  iex u_block ([join [lmap name [dict keys $directions] {format {.%s(%s)} $name $name}] {, }]);"
  puts $file "endmodule"
  close $file
}

proc check {} {
  set ports [netlist_ports [view_file VIEW_NETLIST]]
  set liberty [view_file VIEW_LIBERTY]
  if {[catch {read_liberty $liberty} message]} {
    error "$liberty does not load: $message"
  }
  set cell [lindex [get_lib_cells -quiet */iex] 0]
  if {$cell eq ""} {
    error "$liberty holds no cell iex"
  }
  set violations {}

  # Arcs at every port
  set roles [arc_roles $cell]
  set counts [dict create setup 0 hold 0 output 0]
  foreach port $ports {
    lassign $port name direction
    set have [expr {[dict exists $roles $name] ? [dict get $roles $name] : {}}]
    if {[$cell find_liberty_port $name] in {"" NULL}} {
      lappend violations "port $name of the netlist is not in the model"
      continue
    }
    if {$name in $::clock_ports} {
      foreach arc [list "period $name" "min clock tree path" "max clock tree path"] {
        if {$arc ni $have} {
          lappend violations "clock $name has no [string map [list " $name" ""] $arc] arc"
        }
      }
      continue
    }
    if {$name in $::constant_ports} {
      continue
    }
    if {[dict exists $::reset_ports $name]} {
      foreach clock [dict get $::reset_ports $name] {
        if {"setup $clock" ni $have} {
          lappend violations "reset $name has no setup arc from $clock"
        }
      }
      continue
    }
    set clock [port_clock $name]
    if {$direction eq "input"} {
      set needed [list "setup $clock" "hold $clock"]
    } else {
      set needed [list "output $clock"]
    }
    foreach arc $needed {
      if {$arc ni $have} {
        lappend violations "port $name has no [lindex $arc 0] arc from [lindex $arc 1]"
      } else {
        dict incr counts [lindex $arc 0]
      }
    }
  }
  puts "[llength $ports] ports: [dict get $counts setup] with setup, [dict get $counts hold] with hold,\
    [dict get $counts output] with clock to output arcs"

  # Minimum period of each clock against its period in the constraints of the model's mode
  # A top that times the block with its model reads a violation wherever the model's minimum
  # period is over the clock's period. The model's library name gives its mode, and the
  # constant on scan_en gives that of the constraints.
  set sdc [view_file VIEW_SDC]
  set periods [sdc_periods $sdc]
  set mode [sdc_mode $sdc]
  set library [model_library $liberty]
  puts "model $library, $mode constraints [file tail $sdc]"
  if {![regexp {^iex_(func|shift)_(slow|fast)$} $library -> model_mode]} {
    lappend violations "library $library names no mode and corner"
  } elseif {$model_mode ne $mode} {
    lappend violations "the $model_mode model $library is compared with the $mode constraints [file tail $sdc]"
  }
  foreach clock $::clock_ports {
    set period [dict get $periods $clock]
    set minimum [model_min_period $liberty $clock]
    if {$minimum eq ""} {
      lappend violations "the model gives $clock no minimum period"
      continue
    }
    puts [format "minimum period of %s: %.1f ps in the model, period %.1f ps in %s, %+.1f ps" \
      $clock $minimum $period [file tail $sdc] [expr {$period - $minimum}]]
    if {$minimum > $period} {
      lappend violations [format "minimum period of %s is %.1f ps in the model, over its period of %.1f ps" \
        $clock $minimum $period]
    }
  }

  # Named ports through the model
  set wrapper [file join [setting VIEW_WORK] view_top.v]
  write_wrapper $wrapper $ports
  read_verilog $wrapper
  if {![link_design view_top]} {
    error "the model does not link in a top-level copy"
  }
  port_clocks $periods $mode
  set figures [port_figures]
  write_figures [file join [setting VIEW_WORK] model_ports.txt] $figures

  # Against the block's own figures
  set tolerance [setting PORT_TOLERANCE 5]
  set block_path [setting BLOCK_PORTS]
  if {![file readable $block_path]} {
    error "no figures of the block in $block_path"
  }
  set file [open $block_path]
  set block [dict create]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 3} {
      dict set block [lindex $line 0] [lindex $line 1] [lindex $line 2]
    }
  }
  close $file
  puts [format "%-20s %-20s %9s %9s %7s" port figure model block diff]
  foreach figure $figures {
    lassign $figure name kind value
    if {![dict exists $block $name $kind]} {
      lappend violations "the block's figures lack $kind at $name"
      continue
    }
    set reference [dict get $block $name $kind]
    set difference [expr {$value - $reference}]
    puts [format "%-20s %-20s %9.1f %9.1f %+7.1f" $name $kind $value $reference $difference]
    if {abs($difference) > $tolerance} {
      lappend violations [format "%s %s is %.1f ps in the model, %.1f ps in the block" $kind $name $value $reference]
    }
  }
  return $violations
}

run_check liberty check
