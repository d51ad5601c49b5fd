# Liberty timing model against the netlist's ports and the block's own timing of its ports

source [file join [file dirname [info script]] common.tcl]

# Ports without the usual arcs
# The resets have setup arcs alone, because the constraints cut the hold checks of their
# asynchronous paths. The scan enable is held low in the functional mode, so it has none.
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

  # Named ports through the model
  set wrapper [file join [setting VIEW_WORK] view_top.v]
  write_wrapper $wrapper $ports
  read_verilog $wrapper
  if {![link_design view_top]} {
    error "the model does not link in a top-level copy"
  }
  port_clocks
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
