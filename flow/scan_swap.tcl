# Scan flops in place of plain flops, run after the floorplan. The scan twin has
# two more pins, which the database cannot swap in place, so each flop is removed
# and made again under its own name with its nets. Scan inputs stay open until the
# chains are stitched after global placement.

source [file join [file dirname [info script]] layout_plan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "the netlist has no scan_en port"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

# Timing exceptions that name the flops would go with the old instances, so they
# are saved first and read again once the scan flops stand under the same names
set saved_constraints [file join $::env(OBJECTS_DIR) scan_swap_constraints.sdc]
set saved_exceptions [file join $::env(OBJECTS_DIR) scan_swap_exceptions.sdc]
write_sdc $saved_constraints
set input [open $saved_constraints]
set output [open $saved_exceptions w]
set command ""
set exceptions 0
foreach line [split [read $input] \n] {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  if {[regexp {^\s*(set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\M} $command]} {
    puts -nonewline $output $command
    incr exceptions
  }
  set command ""
}
close $input
close $output

set swapped 0
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* $master_name]} {
    continue
  }
  if {[scan_is_scan_flop $master_name]} {
    continue
  }
  set twin_name [scan_twin_name $master_name]
  if {$twin_name eq ""} {
    error "[$inst getName] is a $master_name, which has no scan twin"
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan flop $twin_name is not in the libraries"
  }

  # Nets by pin, then the flop anew
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable_net

  dict incr counts "$master_name -> $twin_name"
  incr swapped
}

read_sdc $saved_exceptions

dict for {pair count} $counts {
  puts "Scan swap: $count $pair"
}
puts "Scan swap: $swapped flops, $exceptions timing exceptions read again"
