# Writes a bad copy of a layout: reads CHECK_DEF, runs the case script CASE_SCRIPT
# on it and writes CASE_DEF. A case may define edit_text, which then rewrites the
# written file's text.

source [file join [file dirname [info script]] .. .. .. scripts load_layout.tcl]

# Scan input or scan output port that a net reaches, through buffers and inverters
proc case_next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set found [case_next_scan_input [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc case_scan_output {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set found [case_scan_output [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set block [load_layout]
source $::env(CASE_SCRIPT)
write_def $::env(CASE_DEF)

if {[info procs edit_text] ne ""} {
  set file [open $::env(CASE_DEF)]
  set text [read $file]
  close $file
  set file [open $::env(CASE_DEF) w]
  puts -nonewline $file [edit_text $text]
  close $file
}
