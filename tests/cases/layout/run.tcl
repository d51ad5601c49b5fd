# Runs each layout check on its bad inputs, listed in cases.txt: every case must end
# with its exit status and print its message. The bad layouts are made from the
# placed layout in LAYOUT_DEF by the case scripts beside this file.

set here [file dirname [file normalize [info script]]]
set root [file normalize [file join $here .. .. ..]]
cd $root

if {![info exists ::env(LAYOUT_DEF)] || ![file readable $::env(LAYOUT_DEF)]} {
  puts "LAYOUT_DEF names no readable layout to make the cases from"
  puts "0 passed, 1 failed"
  exit 1
}
set base [file normalize $::env(LAYOUT_DEF)]
set config [expr {[info exists ::env(LAYOUT_CONFIG)] ? $::env(LAYOUT_CONFIG) : "flow/config.mk"}]
set out [file normalize [expr {[info exists ::env(CASES_DIR)] ? $::env(CASES_DIR) : "build/layout/cases"}]]
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
file mkdir $out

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

# Bad layouts, each made once
proc case_layout {name} {
  global here out base openroad
  set def [file join $out $name.def]
  if {$name eq "missing_file"} {
    file delete $def
    return $def
  }
  if {$name eq "truncated"} {
    set input [open $base]
    fconfigure $input -translation binary
    set output [open $def w]
    fconfigure $output -translation binary
    puts -nonewline $output [read $input 3000000]
    close $input
    close $output
    return $def
  }
  set script [file join $here $name.tcl]
  if {![file exists $script]} {
    return $base
  }
  if {![file exists $def] || [file mtime $def] < [file mtime $base] || [file mtime $def] < [file mtime $script]} {
    set ::env(CHECK_DEF) $base
    set ::env(CASE_SCRIPT) $script
    set ::env(CASE_DEF) $def
    lassign [run_tool $openroad -exit -no_splash -no_init [file join $here mutate.tcl]] status output
    if {$status != 0} {
      file delete $def
      error "case $name could not be made: [lrange [split $output \n] end-5 end]"
    }
  }
  return $def
}

set passed 0
set failed 0
set file [open [file join $here cases.txt]]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq "" || [string match #* [string trim $line]]} {
    continue
  }
  lassign $line name check expected message settings

  if {[catch {case_layout $name} def]} {
    puts "MISS $name $check: $def"
    incr failed
    continue
  }
  set ::env(CHECK_DEF) $def
  set ::env(CHECK_CONFIG) $config
  unset -nocomplain ::env(CHECK_UTILIZATION_MAX) ::env(CHECK_PENDING)
  foreach setting $settings {
    regexp {^([A-Z_]+)=(.*)$} $setting -> variable value
    set ::env($variable) $value
  }

  lassign [run_tool $openroad -exit -no_splash -no_init scripts/check_$check.tcl] status output
  set verdict [lindex [lsearch -all -inline -regexp [split $output \n] {^(PASS|FAIL) }] end]
  if {$status == $expected && [regexp -- $message $output]} {
    puts "ok   $name $check: exit $status, $verdict"
    incr passed
  } else {
    puts "MISS $name $check: exit $status (expected $expected), message '$message' [expr {[regexp -- $message $output] ? {seen} : {not seen}}]"
    foreach text [lrange [split $output \n] end-8 end] {
      puts "     $text"
    }
    incr failed
  }
}
close $file

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
