# Writes the Verilog netlist of a saved layout database (LAYOUT_DB) to NETLIST,
# without the well taps, fill and decap cells, which have no logic

foreach variable {LAYOUT_DB NETLIST} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts stderr "write_netlist: $variable is not set"
    exit 1
  }
}
if {![file readable $::env(LAYOUT_DB)]} {
  puts stderr "write_netlist: cannot read $::env(LAYOUT_DB)"
  exit 1
}

read_db $::env(LAYOUT_DB)

# Physical-only cells
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST)
