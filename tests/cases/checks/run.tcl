# Runs each check on its bad inputs, listed in cases.txt: every case must make its
# check fail and print its message. The bad inputs are made from the build's own
# netlists and layouts by the case scripts beside this file, or are files that do
# not exist. Names on the command line choose some of the cases.

set here [file dirname [file normalize [info script]]]
cd [file join $here .. .. ..]

foreach variable {CHECKS_MAKE CASES_DIR OPENROAD PLATFORM_DIR CASE_NETLIST CASE_SYNTH CASE_PLACED_DEF CASE_RTL} {
  if {![info exists ::env($variable)]} {
    puts "$variable is not set: run the cases through make"
    puts "0 passed, 1 failed"
    exit 1
  }
}
file mkdir $::env(CASES_DIR)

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

# Text edits of a case script: edit_once wants exactly one match, edit_first edits the
# first of any number
proc edit_once {pattern replacement} {
  upvar #0 case_text text
  set count [regsub -all -- $pattern $text $replacement edited]
  if {$count != 1} {
    error "pattern '$pattern' matches $count times"
  }
  set text $edited
}

proc edit_first {pattern replacement} {
  upvar #0 case_text text
  if {![regsub -- $pattern $text $replacement text]} {
    error "pattern '$pattern' matches nothing"
  }
}

# Input of a case, edited by its script where it has one
proc case_input {name input directory} {
  global here
  set script [file join $here $name.tcl]
  switch -glob -- $input {
    netlist { set source $::env(CASE_NETLIST) }
    synth { set source $::env(CASE_SYNTH) }
    placed { set source $::env(CASE_PLACED_DEF) }
    rtl:* { set source [string range $input 4 end] }
    - { return "" }
    default { error "unknown input '$input'" }
  }
  if {![file readable $source]} {
    error "cannot read $source"
  }
  if {![file exists $script]} {
    return $source
  }
  set target [file join $directory $name[file extension $source]]
  if {$input eq "placed"} {
    set ::env(SOURCE_DEF) $source
    set ::env(CASE_SCRIPT) $script
    set ::env(TARGET_DEF) $target
    lassign [run_tool $::env(OPENROAD) -exit -no_splash -no_init [file join $here mutate_layout.tcl]] status output
    if {$status != 0} {
      error "the layout could not be made: [lrange [split $output \n] end-4 end]"
    }
    return $target
  }
  set channel [open $source]
  set ::case_text [read $channel]
  close $channel
  source $script
  set channel [open $target w]
  puts -nonewline $channel $::case_text
  close $channel
  return $target
}

set selected $argv
set passed 0
set failed 0
set channel [open [file join $here cases.txt]]
set lines [split [read $channel] \n]
close $channel
foreach line $lines {
  if {[string trim $line] eq "" || [string match #* [string trim $line]]} {
    continue
  }
  lassign $line name target input message settings
  if {[llength $selected] > 0 && $name ni $selected} {
    continue
  }
  set directory [file normalize [file join $::env(CASES_DIR) $name]]
  file delete -force $directory
  file mkdir $directory
  set started [clock seconds]

  if {[catch {case_input $name $input $directory} case_file]} {
    puts "MISS $name: the bad input could not be made: $case_file"
    incr failed
    continue
  }
  set rtl {}
  foreach file $::env(CASE_RTL) {
    lappend rtl [expr {[string match rtl:* $input] && $file eq [string range $input 4 end] ? $case_file : $file}]
  }
  set arguments {}
  foreach setting $settings {
    lappend arguments [string map [list @CASE@ $case_file @DIR@ $directory @RTL@ [join $rtl]] $setting]
  }
  foreach variable {EQUIV_DIR SCAN_DIR FOURSTATE_DIR CLOCK_DIR} {
    lappend arguments $variable=$directory/run
  }

  lassign [run_tool {*}$::env(CHECKS_MAKE) $target {*}$arguments] status output
  set log [open [file join $directory make.log] w]
  puts $log $output
  close $log
  set seconds [expr {[clock seconds] - $started}]
  if {$status != 0 && [regexp -line -- $message $output]} {
    puts "ok   $name: $target failed as it must ($seconds s)"
    incr passed
  } else {
    puts "MISS $name: $target exit $status, message '$message' [expr {[regexp -line -- $message $output] ? {seen} : {not seen}}] ($seconds s)"
    foreach text [lrange [split $output \n] end-8 end] {
      puts "     $text"
    }
    incr failed
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
