# Worst hold slack of every endpoint at one corner, written as a table in ps. The corners
# are loaded as the flow or sign-off loads them, so that the two readings of one layout can
# be set side by side.

set corners $::env(HOLD_CORNERS)
set judged $::env(HOLD_CORNER)

# Libraries and layout
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HOLD_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HOLD_ODB)

# Parasitics for each corner
foreach corner $corners {
  read_spef -corner $corner $::env(HOLD_SPEF_$corner)
}

# Constraints behind the built tree
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# Endpoints
set paths [find_timing_paths -path_delay min -corner $judged -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
if {[llength $paths] == 0} {
  error "no hold paths at corner $judged"
}
set table [open $::env(HOLD_OUT) w]
set written 0
foreach path $paths {
  set pin [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  puts $table "$pin\t[format %.2f $slack]"
  incr written
}
close $table
puts "Hold endpoints written: $written"
