# Runs each view check on its bad inputs, listed in cases.txt: every case must end with
# its exit status and print its message. A bad view is made from the good one in
# VIEW_DIR by the case script of the same name, or is a file that does not exist.

set here [file dirname [file normalize [info script]]]
set root [file normalize [file join $here .. .. ..]]
cd $root

foreach variable {VIEW_DIR LAYOUT_DEF FLOORPLAN_DEF PLATFORM_DIR LIBERTY CASES_DIR OPENROAD STA PYTHON GDS_EMPTY_CELLS} {
  if {![info exists ::env($variable)]} {
    puts "$variable is not set: run the cases through make"
    puts "0 passed, 1 failed"
    exit 1
  }
}
set views [file normalize $::env(VIEW_DIR)]
set cases [file normalize $::env(CASES_DIR)]
file mkdir $cases

proc run_tool {args} {
  if {[catch {exec {*}$args 2>@1} output options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} {
      return [list [lindex $code 2] $output]
    }
    return [list -1 $output]
  }
  return [list 0 $output]
}

# Edits of a case script on the view it names: a copy cut short, an empty file, or a
# text edit where the pattern must match exactly once, or at least once for edit_all
proc truncate_to {bytes} {
  set input [open $::case_source]
  fconfigure $input -translation binary
  set output [open $::case_target w]
  fconfigure $output -translation binary
  puts -nonewline $output [read $input $bytes]
  close $input
  close $output
  set ::case_written 1
}

proc make_empty {} {
  close [open $::case_target w]
  set ::case_written 1
}

proc case_text {} {
  if {![info exists ::case_text]} {
    set file [open $::case_source]
    set ::case_text [read $file]
    close $file
  }
  return $::case_text
}

proc edit_once {pattern replacement} {
  set count [regsub -all -- $pattern [case_text] $replacement edited]
  if {$count != 1} {
    error "pattern '$pattern' matches $count times"
  }
  set ::case_text $edited
}

proc edit_all {pattern replacement} {
  set count [regsub -all -line -- $pattern [case_text] $replacement edited]
  if {$count == 0} {
    error "pattern '$pattern' matches nothing"
  }
  set ::case_text $edited
}

# Bad input of a case: a view edited by its script, or the floorplan changed by its
# database script
proc case_input {name input directory} {
  global here views
  set script [file join $here $name.tcl]
  if {$input eq "-" || ![file exists $script]} {
    return ""
  }
  if {$input eq "floorplan"} {
    set target [file join $directory floorplan.def]
    set ::env(CHECK_DEF) $::env(FLOORPLAN_DEF)
    set ::env(CASE_SCRIPT) $script
    set ::env(CASE_DEF) $target
    lassign [run_tool {*}$::env(OPENROAD) [file join $here .. layout mutate.tcl]] status output
    if {$status != 0} {
      error "the floorplan could not be made: [lrange [split $output \n] end-4 end]"
    }
    return $target
  }
  set ::case_source [file join $views $input]
  set ::case_target [file join $directory $input]
  if {![file readable $::case_source]} {
    error "cannot read $::case_source"
  }
  unset -nocomplain ::case_text
  set ::case_written 0
  source $script
  if {[info exists ::case_text]} {
    set file [open $::case_target w]
    puts -nonewline $file $::case_text
    close $file
    unset ::case_text
    set ::case_written 1
  }
  if {!$::case_written} {
    error "$script made no input"
  }
  return $::case_target
}

# Each check's command and its settings on the good views
proc check_command {check directory} {
  global views
  array set ::env [list \
    VIEW_NETLIST $views/iex.v VIEW_LEF $views/iex.lef VIEW_GDS $views/iex.gds \
    VIEW_LIBERTY $views/iex_func_slow.lib VIEW_SPEF $views/iex_slow.spef VIEW_SDC $views/iex_func_slow.sdc \
    VIEW_MODE func VIEW_CORNER slow VIEW_WORK $directory BLOCK_PORTS "" \
    CHECK_DEF $::env(FLOORPLAN_DEF) SLICES_DEF $directory/slices.def]
  switch -- $check {
    lef { return [list {*}$::env(OPENROAD) scripts/views/check_lef.tcl] }
    gds { return [list {*}$::env(PYTHON) scripts/views/check_gds.py] }
    liberty { return [list {*}$::env(STA) scripts/views/check_liberty.tcl] }
    netlist { return [list {*}$::env(STA) scripts/views/check_netlist.tcl] }
    slices { return [list {*}$::env(OPENROAD) scripts/views/place_slices.tcl] }
  }
  error "unknown check '$check'"
}

set selected $argv
set passed 0
set failed 0
set file [open [file join $here cases.txt]]
set lines [split [read $file] \n]
close $file
set defaults [array get ::env]
foreach line $lines {
  if {[string trim $line] eq "" || [string match #* [string trim $line]]} {
    continue
  }
  lassign $line name check input expected message settings
  if {[llength $selected] > 0 && $name ni $selected} {
    continue
  }
  foreach variable [array names ::env] {
    if {![dict exists $defaults $variable]} {
      unset ::env($variable)
    }
  }
  array set ::env $defaults
  set directory [file join $cases $name]
  file delete -force $directory
  file mkdir $directory
  set started [clock seconds]

  if {[catch {case_input $name $input $directory} case_file]} {
    puts "MISS $name: the bad input could not be made: $case_file"
    incr failed
    continue
  }
  set command [check_command $check $directory]
  foreach setting $settings {
    set setting [string map [list @CASE@ $case_file @DIR@ $directory @CASES@ $cases @VIEWS@ $views] $setting]
    regexp {^([A-Z_]+)=(.*)$} $setting -> variable value
    set ::env($variable) $value
  }

  lassign [run_tool {*}$command] status output
  set log [open [file join $directory check.log] w]
  puts $log $output
  close $log
  set seconds [expr {[clock seconds] - $started}]
  set verdict [lindex [lsearch -all -inline -regexp [split $output \n] {^(PASS|FAIL) }] end]
  if {$status == $expected && [regexp -line -- $message $output]} {
    puts "ok   $name $check: exit $status, $verdict ($seconds s)"
    incr passed
  } else {
    puts "MISS $name $check: exit $status (expected $expected), message '$message'\
      [expr {[regexp -line -- $message $output] ? {seen} : {not seen}}] ($seconds s)"
    foreach text [lrange [split $output \n] end-8 end] {
      puts "     $text"
    }
    incr failed
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
