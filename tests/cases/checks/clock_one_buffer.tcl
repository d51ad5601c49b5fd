# A single buffer at each clock port drives every clock pin that the port drove, in
# place of a tree: insertion delay and skew far over their limits.

set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set box [$bterm getBBox]
  set inst [odb::dbInst_create $block $buffer ${port}_single_buffer]
  set net [odb::dbNet_create $block ${port}_single_buffer_out]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $port_net
  [$inst findITerm Y] connect $net
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}
