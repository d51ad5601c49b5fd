# Netlist, parasitics and one mode's constraints of the hand-off views, read together at one corner

source [file join [file dirname [info script]] common.tcl]

proc check {} {
  set netlist [view_file VIEW_NETLIST]
  set spef [view_file VIEW_SPEF]
  set sdc [view_file VIEW_SDC]
  foreach liberty [setting LIBERTY] {
    if {![file readable $liberty]} {
      error "cannot read $liberty"
    }
    if {[catch {read_liberty $liberty} message]} {
      error "$liberty does not load: $message"
    }
  }
  if {[catch {read_verilog $netlist} message]} {
    error "$netlist does not load: $message"
  }
  if {[catch {link_design iex} linked] || $linked != 1} {
    error "$netlist does not link: $linked"
  }
  if {[catch {read_spef $spef} message]} {
    error "$spef does not load: $message"
  }
  if {[catch {read_sdc $sdc} message]} {
    error "$sdc does not load: $message"
  }
  set violations {}

  # Clock gates held open
  # The kit's clock gate has an arc without a condition for the rising clock and arcs with
  # conditions on SE and ENA for the falling one. With SE held at 1 the timer keeps only the
  # conditioned arcs, and every register behind a gate would lose its rising clock. Where the
  # constraints hold scan_en at 1, the constant therefore moves from the port to the scan
  # flops' own enables, and the gates are timed as open. Their SE pins stay untimed.
  set held [dict create]
  set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
  if {"1" in [lmap pin $gate_enables {sta::pin_sim_logic_value $pin}]} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
    foreach pin $gate_enables {
      dict set held [get_full_name $pin] 1
    }
    puts "scan_en held at the scan flops' enables, not at the clock gates"
  }

  # Every endpoint timed
  # The first stages of the reset synchronizers are bounded only by a maximum delay from the
  # reset pins, which carry no input delay, so the timer counts them as unconstrained.
  with_output_to_variable text {check_setup -verbose -no_clock -unconstrained_endpoints}
  set kind ""
  set untimed 0
  foreach line [split $text \n] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*?)\.?$} $line -> kind]} {
      continue
    }
    set name [string trim $line]
    if {$name eq "" || [regexp {reset_sync\.stage1\S*/D$} $name] || [dict exists $held $name]} {
      continue
    }
    incr untimed
    if {$untimed <= 5} {
      lappend violations "[string trimright $kind s]: $name"
    }
  }
  puts "$untimed endpoints or register clock pins untimed"
  if {$untimed > 5} {
    lappend violations "and [expr {$untimed - 5}] more endpoints or clock pins untimed"
  }

  # Every driver with a load has parasitics
  set unannotated 0
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "unannotated driver $name is not in the design"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr unannotated
      if {$unannotated <= 5} {
        lappend violations "net [get_full_name $net] has loads but no parasitics in $spef"
      }
    }
  }
  if {![regexp {Found (\d+) unannotated drivers} $text -> found]} {
    error "no parasitic annotation report"
  }
  puts "$found drivers without parasitics, $unannotated of them with loads"

  # Worst slack
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      error "no timed path for $delay delay"
    }
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    set kind [expr {$delay eq "max" ? "setup" : "hold"}]
    puts [format "%s %s %s: worst %s slack %+.1f ps at %s" \
      [setting VIEW_MODE] [setting VIEW_CORNER] [file tail $sdc] $kind $slack $endpoint]
    if {$slack < 0} {
      lappend violations [format "%s slack is %.1f ps at %s" $kind $slack $endpoint]
    }
  }

  # Named ports in the Liberty's terms
  if {[info exists ::env(BLOCK_PORTS)] && $::env(BLOCK_PORTS) ne ""} {
    write_figures $::env(BLOCK_PORTS) [port_figures]
  }
  return $violations
}

run_check netlist check
