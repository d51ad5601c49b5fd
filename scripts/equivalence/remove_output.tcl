# Copies a flat gate netlist with one output port taken off the top module. The
# port's net stays as an internal wire, so the cells that drove it keep a load.

lassign $argv source target top port
if {$port eq ""} {
  puts stderr "usage: tclsh remove_output.tcl SOURCE TARGET TOP PORT"
  exit 2
}

set input [open $source]
set text [read $input]
close $input

# Module header
set header_pattern "module\[ \t\n\]+\\\\?$top\[ \t\n\]*\\((\[^;\]*)\\);"
if {![regexp -indices $header_pattern $text -> ports]} {
  puts stderr "remove_output: no module $top in $source"
  exit 1
}
lassign $ports first last
set names [lmap name [split [string range $text $first $last] ,] {string trim $name}]
if {[lsearch -exact $names $port] < 0} {
  puts stderr "remove_output: module $top has no port $port"
  exit 1
}
set names [lsearch -all -inline -not -exact $names $port]
set text [string replace $text $first $last [join $names ", "]]

# Declaration
set declaration "(\n\[ \t\]*)output(\[ \t\]+(?:wire\[ \t\]+)?(?:\\\[\[^\]\]+\\\]\[ \t\]*)?)$port\[ \t\]*;"
set count [regsub $declaration $text "\\1wire\\2$port;" text]
if {$count != 1} {
  puts stderr "remove_output: found $count declarations of output $port in $source"
  exit 1
}

set output [open $target w]
puts -nonewline $output $text
close $output
