# Copies a gate netlist for simulation with the kit's Verilog cell models, which
# exist for RVT cells only: every LVT and SLVT cell is named by its RVT twin, which
# has the same function. The clock gate keeps its name, because the project's own
# model of it is simulated.

lassign $argv source target
if {$target eq ""} {
  puts stderr "usage: tclsh rvt_netlist.tcl SOURCE TARGET"
  exit 2
}

set input [open $source]
set text [read $input]
close $input

set renamed [regsub -all -line {^(\s*)(?!ICGx1_)([A-Za-z0-9]+)_ASAP7_75t_(?:L|SL)(\s)} $text {\1\2_ASAP7_75t_R\3} text]
if {$renamed == 0 && ![regexp -line {^\s*[A-Za-z0-9]+_ASAP7_75t_R\s} $text]} {
  puts stderr "rvt_netlist: $source holds no ASAP7 cells"
  exit 1
}

set output [open $target w]
puts -nonewline $output $text
close $output
puts "rvt_netlist: $renamed cells renamed"
