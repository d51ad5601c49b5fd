Floorplan and congestion estimate
==========================================

The run placed the five-lane netlist in a core of 181.5 x 121.2 um (449 rows, 1.497 to 1)
sized from 11,298 um2 of cells, with scan flops counted, and 1,021 um2 of macros at 56.4%.
The 64 bands of five rows (1.35 um) span y = 15.9 to 102.3 um, with 51 spare rows at the
south. The macro row is 100.8 um wide and flush with the north-east corner. The slice script
fixed 6,464 flops (load 128, register file 4,096, operands 640, lanes 1,280, results 320)
and the stitch built 16 chains of 576 or 577 flops on ``clk`` and one of 175 on ``pclk``.
Placed timing reached WNS +32.5 ps, TNS 0 and worst hold +8.7 ps.

The router's congestion estimate on M2 to M7 gave layer use of M2 49%, M3 53%, M4 66%,
M5 42%, M6 65% and M7 37%. The congestion map shows vertical stripes at x = 60 to 90 um,
worst in the south rows, where the east end of the register-file columns meets the operand
columns: the ten read ports' 64:1 selects gather there. The tightest cell reads 116% and
16% of the die is over 100%, so detailed routing must show whether this closes.

Open after this run: the APB block and counters are not fenced, and placement put the
counters in the free north-west corner rather than the south rows. The macro row spans the
operand and lane columns, because the lane region came out only about 35 um wide.
