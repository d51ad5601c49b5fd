# Slice placement script of the flow on a floorplan DEF, outside the flow

source [file join [file dirname [info script]] .. load_layout.tcl]
set slices [file join [file dirname [info script]] .. .. flow slices.tcl]

set status [catch {
  if {![info exists ::env(SLICES_DEF)] || $::env(SLICES_DEF) eq ""} {
    error "SLICES_DEF names no output"
  }
  load_layout
  source $slices
  write_def $::env(SLICES_DEF)
} message]
if {$status} {
  puts "FAIL slices script: $message"
  exit 1
}
puts "PASS slices script: $::env(SLICES_DEF)"
