Clock tree, routing and ECO
===========================

Three runs took the five-lane block from placement to GDS and the hand-off views. The first
started from the placement of ``lanes.rst``. The second rebuilt everything from synthesis on
the floorplan of ``floorplan.rst``, and the third did so again on the RTL and constraints of
4194943, with the ECO's hold repair changed as below. The clock tree is one tree for each clock
from its port, built of LVT buffers and sized for M5 wire, with the 132 clock gates first moved
to the centre of the clock pins that each drives. The root levels route on M5 to M7 under a
non-default rule, and the tree's skew bound is 40 ps.

Non-default rule
----------------

The first run gave the root levels double width and spacing. The router logged::

  [WARNING DRT-9973] Wires of wide rules on M2 M3 M4 M5 M6 M7 keep the least width and are
  written as taper, without the rule's spacing, ...
  [WARNING DRT-9919] 2005.9 um of wire of 54 nets could not keep their non-default rule ...

ASAP7's width tables allow one or five times the least width and nothing between, so twice
the width is illegal, and the router then dropped the spacing too. Every segment of the 68
root nets came out as taper. The rule is now double spacing at the layer's own width, and
in the second run only 25 um of the root wire, all of it at pins, is taper.

ECO hold repair
---------------

On extracted parasitics five ends were under the 10 ps hold margin at FF, the worst at
+9.4 ps. The hold repair padded ends that already met the margin as well and added 1,387
buffers and 1,457 resized cells, which took the worst end to only +10.6 ps and sent 1,414 nets
back to the router. The ECO now repairs only the ends that miss. On the same routed layout
it added five buffers and ended at +10.1 ps, and in the third run it added 13 buffers for
11 ends.

Results
-------

Slack is from the flow's own extraction, in ps, with the 5% derates. Clock figures take each
register's arrival midway between early and late, as the port budgets do.

=============================  ===========  ===========  ===========
Figure                         First run    Second run   Third run
=============================  ===========  ===========  ===========
cells after placement          82,985       82,233       82,877
cells after the tree           88,636       88,116       88,181
root nets under the rule       68           115          45
hold buffers, tree             4,303        4,474        4,445
hold buffers, global route     1,190        1,102        1,164
hold buffers, ECO              1,395        1,387        13
cells, final                   92,589       90,607       90,161
utilization, final             63.6%        63.4%        63.1%
SS setup WNS                   +23.7        +3.1         +22.0
SS hold WNS                    +31.2        +30.0        +26.7
FF setup WNS                   +183.0       +193.1       +197.2
FF hold WNS                    +11.9        +10.6        +10.1
clk insertion SS / FF          344 / 203    333 / 200    323 / 191
clk skew SS / FF               34.7 / 20.4  32.8 / 18.2  28.6 / 17.2
port registers from the mean   15.9 / 7.6   20.4 / 10.1  17.4 / 8.4
pclk insertion SS / FF         164 / 90     157 / 89     141 / 79
global route tracks short      0            0            0
router violations              0            0            0
=============================  ===========  ===========  ===========

Both modes give the same clock figures, since shift mode only holds the gates open.
Sign-off's timing, placement and routing checks on the first run passed, with SS setup at
+34.5 ps, FF hold at +10.0 ps and SS hold at +31.0 ps, so the flow's setup figure was 11 ps
low and its hold figure 2 ps high.

In the second run the worst SS path runs from a register-file read select through the
64:1 read into an operand register of lane 4 (+3.1 ps). Its last AND5x1 drives 15 fF with a
168 ps slew, and the capture clock is 45 ps earlier than the launch with derates. Global
route estimated this path 27 ps better than extraction.

In the third run the same path class is the worst at +22.0 ps. Global routing ended there
with no gcell edge short of tracks, but 2,511 tracks over the adjusted capacity, and the
tightest area, at x = 68 um, y = 46 um between the register file and the operand columns, at
112% of what detailed routing can fill. Detailed routing went from 24,033 violations after
the first pass to none after the second. From synthesis to the views the run took 9.4
minutes on four threads, of which the tree took 1.7, global routing 1.0 and detailed routing
1.4.

Not checked
-----------

Sign-off ran only its timing, placement and routing groups, on the first run. All passed but
``exceptions``, which names four lines of the functional constraints without a reason next
to them. Nothing of sign-off ran on the second and third runs. The flow's supply analysis
reads 4.65% drop on VDD in the third run, against the specification's 3%, with its default
sources and activity. The
payload macros have a typical view only, so every figure on their paths is an estimate.
