# Shared by the read-back checks of the hand-off views

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

# A view file named by a setting, which must exist and hold something
proc view_file {name} {
  set path [setting $name]
  if {![file exists $path]} {
    error "$path is missing"
  }
  if {[file size $path] == 0} {
    error "$path is empty"
  }
  return $path
}

# Ports of the netlist's top module, one bit each: {name direction} in declaration order
proc netlist_ports {path} {
  set file [open $path]
  set ports {}
  set in_module 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*module\s} $line]} {
      if {$in_module} {
        break
      }
      set in_module 1
      continue
    }
    if {[regexp {^\s*(wire|endmodule)\M} $line] || [regexp {^\s*[A-Za-z_0-9]+\s+\S+\s*\(} $line]} {
      break
    }
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction high low name]} {
      continue
    }
    if {$high eq ""} {
      lappend ports [list $name $direction]
      continue
    }
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      lappend ports [list "$name\[$bit\]" $direction]
    }
  }
  close $file
  if {[llength $ports] == 0} {
    error "$path declares no ports"
  }
  return $ports
}

# Clock of a port, as the functional constraints give it
proc port_clock {name} {
  if {[regexp {^(apb_|scan_(in|out)\[16\])} $name]} {
    return pclk
  }
  return clk
}

# Ports whose timing the views report for integration, each timed alone from or to its
# clock's edge at the block's pin
set ::named_ports {
  issue_valid[0] issue_src1_sel[19] dispatch_imm[31] load_data[0] load_data[127]
  result_data[0] result_data[319] result_valid[4] apb_pwdata[0] apb_prdata[31]
}

# Constraints of the port timing: both clocks at the block's pins with the uncertainty and
# output load that both modes share, and the scan enable as the mode holds it
set ::setup_uncertainty 25
set ::hold_uncertainty 8

# The model's delay arcs carry no derate, while its setup and hold arcs already hold the
# block's own, so the model takes the 5% on cell delays that a top applies to every cell.
proc port_clocks {periods mode} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  create_clock -name clk -period [dict get $periods clk] [get_ports clk]
  create_clock -name pclk -period [dict get $periods pclk] [get_ports pclk]
  set_clock_uncertainty -setup $::setup_uncertainty [get_clocks {clk pclk}]
  set_clock_uncertainty -hold $::hold_uncertainty [get_clocks {clk pclk}]
  set_propagated_clock [get_clocks {clk pclk}]
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
  set_load 5 [all_outputs]
}

# Mode of a constraint file that write_sdc wrote, from the constant that it puts on scan_en
proc sdc_mode {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line {^set_case_analysis\s+([01])\s+\[get_ports \{?scan_en\}?\]} $text -> value]} {
    error "$path holds scan_en at no constant"
  }
  return [expr {$value ? "shift" : "func"}]
}

# Period of each clock in a constraint file that write_sdc wrote
proc sdc_periods {path} {
  set file [open $path]
  set periods [dict create]
  foreach line [split [read $file] \n] {
    if {[regexp {^create_clock\s+-name\s+(\S+)\s+-period\s+([0-9.]+)\s} $line -> name period]} {
      dict set periods $name $period
    }
  }
  close $file
  foreach clock {clk pclk} {
    if {![dict exists $periods $clock]} {
      error "$path creates no clock $clock"
    }
  }
  return $periods
}

# Port timing in the Liberty's terms: setup and hold time at an input, longest and
# shortest clock to output, in ps from the clock edge at the block's pin. Each port
# gets a delay of zero from its clock, in place of the budget from the mean arrival.
proc port_figures {} {
  set figures {}
  foreach name $::named_ports {
    set port [get_ports $name]
    if {$port eq ""} {
      error "no port $name"
    }
    set clock [port_clock $name]
    set period [get_property [get_clocks $clock] period]
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
      set setup_slack [port_slack -from $port max]
      set hold_slack [port_slack -from $port min]
      set values [list [expr {$period - $::setup_uncertainty - $setup_slack}] \
        [expr {-$hold_slack - $::hold_uncertainty}]]
      set kinds {setup hold}
    } else {
      set_output_delay 0 -clock $clock $port
      set setup_slack [port_slack -to $port max]
      set hold_slack [port_slack -to $port min]
      set values [list [expr {$period - $::setup_uncertainty - $setup_slack}] \
        [expr {$hold_slack + $::hold_uncertainty}]]
      set kinds {clock_to_output_max clock_to_output_min}
    }
    foreach kind $kinds value $values {
      lappend figures [list $name $kind [format %.1f $value]]
    }
  }
  return $figures
}

# Slack of the worst path through a port, taken at once, because the timer reuses its
# path objects on the next search
proc port_slack {direction port delay} {
  set paths [find_timing_paths $direction $port -path_delay $delay]
  if {[llength $paths] == 0} {
    error "no timed path at port [get_full_name $port]"
  }
  return [get_property [lindex $paths 0] slack]
}

proc write_figures {path figures} {
  set file [open $path w]
  foreach figure $figures {
    puts $file $figure
  }
  close $file
}

# Exit 0 on a pass, 1 on a violation, 2 when the check cannot judge
proc run_check {name procedure} {
  if {[catch {$procedure} violations]} {
    puts "FAIL $name: cannot check: $violations"
    exit 2
  }
  if {[llength $violations] > 0} {
    foreach violation [lrange $violations 0 29] {
      puts "  $violation"
    }
    if {[llength $violations] > 30} {
      puts "  and [expr {[llength $violations] - 30}] more"
    }
    puts "FAIL $name: [llength $violations] violations"
    exit 1
  }
  puts "PASS $name"
  exit 0
}
