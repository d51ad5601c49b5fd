# A synchronizer's first stage on clk moves to the end of its chain
set sync ""
foreach inst [$block getInsts] {
  if {[scan_is_sync_first_stage [$inst getName]] && [clock_root_port [$inst findITerm CLK]] eq "clk"} {
    set sync $inst
    break
  }
}
if {$sync eq ""} {
  error "no synchronizer on clk"
}

# Out of its place
set before [[$sync findITerm SI] getNet]
set after [case_next_scan_input [[$sync findITerm QN] getNet]]
[$sync findITerm SI] disconnect
$after disconnect
$after connect $before

# Onto the end
set net $before
while {[set next [case_next_scan_input $net]] ne ""} {
  set net [[[$next getInst] findITerm QN] getNet]
}
set port [case_scan_output $net]
$port disconnect
[$sync findITerm SI] connect $net
$port connect [[$sync findITerm QN] getNet]
