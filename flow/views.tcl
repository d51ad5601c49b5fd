# Hand-off views of the final layout, one corner and one mode per session
# With several corners loaded, a timing model takes the slow clock-to-output at the fast corner
# too, which hides hold at the top, so each corner gets a session of its own.

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEW_DIR)

# Libraries of the one corner
if {$corner eq "slow"} {
  set libraries $::env(SLOW_LIB_FILES)
} else {
  set libraries $::env(FAST_LIB_FILES)
}
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(VIEW_DATABASE)

# Parasitics of the corner
# They come from OpenROAD's extraction of the final DEF (flow/views_parasitics.tcl), which is
# sign-off's. The layout tool's own extraction of the same layout, with the same rules and via
# resistance, gave 9% more wire capacitance and a model that missed the period at SS.
read_spef $views/iex_$corner.spef

# Constraints without the driving cells
# The driving cell of the clock port would be counted into every arc of the model, and the
# top's own drivers take its place.
# The port budgets count from the register nearest the tree's mean arrival, which the
# constraints find at the corner that is loaded, so each corner gets its own SDC.
set ::clock_tree_built 1
read_sdc $views/iex_${mode}_model.sdc
set_propagated_clock [all_clocks]
write_sdc $views/iex_${mode}_${corner}.sdc

# The model holds the tree's own latency, not the source's
set_clock_latency -source 0 [all_clocks]

# Timing model of the mode
# The shift model keeps scan_en held at its port. The router's timer keeps every register behind
# a clock gate that way, so the constant needs no move to the scan flops' enables, which the
# netlist's read-back makes in OpenSTA.
write_timing_model -library_name iex_${mode}_$corner -cell_name iex $views/iex_${mode}_$corner.lib

if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/iex.lef
}
