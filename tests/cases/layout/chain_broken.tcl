# The hundredth flop of chain 3 leaves the chain
set net [[$block findBTerm {scan_in[3]}] getNet]
for {set step 0} {$step < 100} {incr step} {
  set input [case_next_scan_input $net]
  set net [[[$input getInst] findITerm QN] getNet]
}
$input disconnect
