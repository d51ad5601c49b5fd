# Traces every scan chain of a gate netlist (NETLIST) from scan_in[k] to scan_out[k]
# and writes its length and the inversions along it to CHAINS, a line a chain

foreach variable {NETLIST CHAINS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL trace: $variable is not set"
    exit 2
  }
}
if {![file readable $::env(NETLIST)]} {
  puts "FAIL trace: cannot read $::env(NETLIST)"
  exit 2
}
if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
  set platform $::env(PLATFORM_DIR)
} else {
  set platform [file join $::env(FLOW_HOME) platforms asap7]
}

# Netlist
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach flavor {R L SL} {
  read_lef [file join $platform lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
read_lef [file join $platform lef fakeregfile_32x46.lef]
read_verilog $::env(NETLIST)
link_design iex
set block [ord::get_db_block]
set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
if {$chain_count == 0} {
  puts "FAIL trace: the netlist has no scan_in ports"
  exit 1
}

# Next chain element behind a net: the scan inputs and scan_out ports that it
# reaches through buffers and inverters, each with the inversions on the way
proc chain_successors {net inversions} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[regexp {^(BUF|HB)[^_]*_ASAP7} $master]} {
      lappend found {*}[chain_successors [[$inst findITerm Y] getNet] $inversions]
    } elseif {[regexp {^(CK)?INV[^_]*_ASAP7} $master]} {
      lappend found {*}[chain_successors [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
    }
  }
  return $found
}

# Chains
set report {}
set errors {}
set total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out "scan_out\[$chain\]"
  if {$scan_in eq "NULL" || [$block findBTerm $scan_out] eq "NULL"} {
    lappend errors "chain $chain: the netlist has no scan_in\[$chain\] or $scan_out port"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set inversions 0
  set visited [dict create]
  while 1 {
    if {$net eq "NULL"} {
      lappend errors "chain $chain: open after $length flops"
      break
    }
    set next [chain_successors $net 0]
    if {[llength $next] != 1} {
      set names [lmap item $next {
        expr {[lindex $item 0] eq "flop" ? [[lindex $item 1] getName] : [lindex $item 1]}
      }]
      lappend errors "chain $chain: after $length flops [$net getName] reaches [llength $next] chain elements ($names)"
      break
    }
    lassign [lindex $next 0] kind element path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      if {$element ne $scan_out} {
        lappend errors "chain $chain: ends at $element, not at $scan_out"
      }
      break
    }
    set name [$element getName]
    if {[dict exists $visited $name]} {
      lappend errors "chain $chain: loops back to $name"
      break
    }
    dict set visited $name 1
    set output [$element findITerm QN]
    if {$output eq "NULL"} {
      set output [$element findITerm Q]
    } else {
      incr inversions
    }
    incr length
    set net [$output getNet]
  }
  if {$length == 0} {
    lappend errors "chain $chain: holds no flops"
  }
  lappend report [format "chain %2d length %5d inversions %5d" $chain $length $inversions]
  incr total $length
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_flops
  }
}

foreach line $report {
  puts $line
}
puts "$total flops in chains, $scan_flops scan flops in the netlist"
if {[llength $errors] > 0} {
  foreach error $errors {
    puts "  $error"
  }
  puts "FAIL trace: [llength $errors] chains cannot be traced"
  exit 1
}

set channel [open $::env(CHAINS) w]
puts $channel [join $report \n]
close $channel
puts "PASS trace: $chain_count chains"
