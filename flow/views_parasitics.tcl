# Parasitics of the final layout for the hand-off views, extracted for one corner

set corner $::env(VIEW_CORNER)

# Libraries of the corner, which also set the units of the platform's values below
if {$corner eq "slow"} {
  set libraries $::env(SLOW_LIB_FILES)
} else {
  set libraries $::env(FAST_LIB_FILES)
}
foreach lib $libraries {
  read_liberty $lib
}

# Layout from its DEF
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# Via resistance
# The kit's LEF gives the cuts no resistance, so they take the platform's values, which the
# layout database holds too.
source $::env(SET_RC_TCL)

# Extraction at the corner's model
# The kit's rules hold one model, which the slow corner takes for its largest RC and the fast
# corner for its least, as sign-off does, so both corners get the same parasitics.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_SPEF)
