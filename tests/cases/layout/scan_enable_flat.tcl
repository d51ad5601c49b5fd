# Every scan enable straight on the port, without the tree
set port_net [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {[scan_is_scan_flop [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect $port_net
  }
}
