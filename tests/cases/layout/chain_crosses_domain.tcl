# The first flops of chain 0 and of the pclk chain trade places
set core_input [case_next_scan_input [[$block findBTerm {scan_in[0]}] getNet]]
set apb_input [case_next_scan_input [[$block findBTerm {scan_in[16]}] getNet]]
set core_flop [$core_input getInst]
set apb_flop [$apb_input getInst]
set core_next [case_next_scan_input [[$core_flop findITerm QN] getNet]]
set apb_next [case_next_scan_input [[$apb_flop findITerm QN] getNet]]

set moves [list $core_input [$apb_input getNet] $apb_input [$core_input getNet] \
  $core_next [[$apb_flop findITerm QN] getNet] $apb_next [[$core_flop findITerm QN] getNet]]
foreach {iterm net} $moves {
  $iterm disconnect
  $iterm connect $net
}
