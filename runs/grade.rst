Speed grade iex_1250
====================

The speed grade iex_1250 is revision 1 at 1,250 MHz, an 800 ps core clock, in release 1.2's outline, pins and supply
shapes. The Chinle-IEX specification (Speed grade iex_1250) derives it: the path classes that set release 1.2's
period, what each needs at 800 ps, and how the grade buys it. The grade is closed by implementation alone. Its RTL is
revision 1's, synthesized again for 800 ps with the release's script, and its layout is a full flow of its own with
release 1.2's settings (``make grade-NAME``, build folder ``build/iex_1250``, eight threads).

One layout run decided the grade, and it met every target at its first attempt, so no second attempt was made. We
call it the grade run. It was made on the working tree just before commit 8506964, whose layout inputs equal those of
d408833, and the release 2.0 run of d408833 rebuilt the same final DEF (sha256 ``fa92d539bb110250...``).

Synthesis
---------

Synthesis of revision 1 for 800 ps gave 70,820 cells and 11,501.0 um2, and met the period with 7 ps to spare by its
own estimate of the layout. For 851 ps it gave 71,415 cells and 11,515.7 um2 with 1 ps to spare. The shorter period
thus cost no area, and the start utilization in release 1.2's outline is 56.45%, within the specification's point. A
trial at the synthesis script's high effort gave 11,456.2 um2 and 3 ps to spare, which rates only 0.4% better, so the
grade keeps the release's script unchanged.

Placement decides
-----------------

The placed timing at SS, with scan, clock gates, OCV and uncertainty, was +30.0 ps, against a criterion of 40 ps
below zero (5% of the period). We therefore routed with no change of settings. Each stage of the grade run beside the
same stage of the release 1.2 run (release 1.1's layout, at 851 ps), in the flow's own timing at SS:

=================================  ================  ================
Stage                              Release 1.2 run   Grade run
                                   (851 ps)          (800 ps)
=================================  ================  ================
placement, WNS                     +39.2             +30.0
clock tree, WNS                    +21.7             +17.1
global and detailed route, WNS     +19.4             +14.6
ECO stage, WNS (flow extraction)   -1.4              -9.6
sign-off setup at SS               +7.4              +9.4
SLVT after placement               3.5%              5.7%
SLVT on the final layout           1.23%             2.22%
utilization after routing          62.7%             63.0%
=================================  ================  ================

The flow's ECO stage reads the router's own extraction, which gives about 9% more wire capacitance than sign-off's
(``runs/views.rst``), so its last figure is 19 ps below sign-off's here and 9 ps below in release 1.1. Its worst path
is the register-file read into ``g_lane[0].u_lane.rr_operand1[24]`` in both extractions. The ECO stage moved 6,933
flops to RVT, against 7,096 at 851 ps, and moved one back. Global routing left no edge short of tracks (6,013 edges
over the adjusted capacity, all with free tracks), and detailed routing ended with no violation.

At eight threads the flow took 28 minutes from synthesis to the hand-off views in the release 2.0 run (1,686 s,
``iex_1250_layout`` step). In the grade run, placement took 6 minutes, the clock tree 5, global routing 3, detailed
routing 1.5 and the ECO stage 8.

Sign-off
--------

The whole sign-off run of the grade run's layout (``signoff run signoff/iex_1250.toml``, four threads, 73 minutes)
passed every check but ``record``, because ``runs/signoff.csv`` held no row of iex_1250 before the release run's
``--record``. Its figures:

================================  ===================================================================
Figure                            Grade run
================================  ===================================================================
setup, functional, SS             +9.4 ps, ``u_regfile.g_read[0].select_low[7]`` to ``g_lane[0].u_lane.rr_operand1[24]``
hold, functional, SS and FF       +31.4 ps and +7.6 ps
setup, functional, FF             +172.0 ps
setup, shift, SS                  +1,907.3 ps
clock latency, skew (sign-off)    302.2 ps mean at SS, skew 27.5 ps, port skew 13.9 ps
IR drop, VDD and VSS              1.12% (7.81 mV) and 1.36% (9.55 mV)
standard-cell power, TT           26.53 mW (goal at most 28.0)
total power with the macros       96.60 mW
DRC                               0 violations, 74,841 stock markers, 50 of 247 windows
placed cells, cell area           88,964 cells, 12,751.8 um2
================================  ===================================================================

The project's own checks passed on the same layout: start utilization 56.45%, SLVT 1,979 of 88,964 cells (2.22%),
every slice band, the floorplan checks with the grade's flow settings, equivalence of the routed netlist with
revision 1's RTL, 17 chains shifted, four-state reset, and the clock tree in both modes at SS and FF (insertion 337.2
and 201.5 ps, skew 29.1 and 17.0 ps, port spread 13.9 and 8.2 ps). The views read back with a functional model at SS
of 790.7 ps minimum period, against 800 ps. The abstract equals release 1.2's in outline (186.246 by 125.82 um),
1,109 pins and 34 supply shapes (``scripts/views/compare_lef.py``).

Power and SLVT by class
-----------------------

Standard-cell power at TT on the workload run, in mW, from sign-off's instance table (``scripts/power/classes.py``),
with each class's SLVT share:

========================  ================  ==============  ===========  ===========
Class                     Release 1.2 run   Grade run       SLVT, 1.2    SLVT, grade
========================  ================  ==============  ===========  ===========
registers                 7.737             8.130           0.1%         0.2%
logic from synthesis      6.675             7.109           1.4%         3.0%
setup-repair buffers      5.123             5.587           0.7%         1.0%
clock tree buffers        4.031             4.143           0.0%         0.0%
hold buffers              0.896             0.868           0.1%         0.3%
port buffers              0.431             0.490           0.0%         0.1%
clock gates               0.168             0.179           0.0%         0.0%
revision 1 cones          0.035             none            12.9%        none
other                     0.029             0.024
standard cells            25.123            26.529          1.5%         2.2%
========================  ================  ==============  ===========  ===========

The release 1.2 column is revision 1's ECO layout, whose cones are their own class. In the grade those cells are
synthesized with the rest and count as logic. The grade draws 5.6% more than release 1.2, where the clock alone
raises power by 6.4%, because the flop, clock and hold classes grew less than the clock did. Leakage is 0.059 mW
against 0.049 mW.

DRC windows over the macro row
------------------------------

Sign-off draws 50 of the die's 247 windows of about 10 um. 33 windows hold the macro row or its halo, those whose
south-west corner is in columns 8 to 18 of rows 10 to 12 of the window grid (x from 83.3 um and y from 102.6 um). The draws avoid them. The sign-off run's own draw held none,
and of the seeds 1 to 18, whose windows we listed (seed 1 by its draw, the others by starting a draw and stopping it
once it had cut its windows), none held more than three and three held none. Over all 18 seeds, 12 of the 33 windows
came up at all. Since
about six draws were to be run, we chose the seeds that add most to one another, and ran each whole on the grade
run's GDS (``signoff run signoff/iex_1250.toml --only drc --seed N``), which the release 2.0 run rebuilt unchanged.
Windows are named by the column and row of their south-west corner:

=============  =========  ==========  ================  ==============================
Draw           Result     Violations  Stock markers     Macro-row windows
=============  =========  ==========  ================  ==============================
sign-off run   pass       0           74,841            none
seed 1         pass       0           77,537            (9, 10), (10, 10)
seed 6         pass       0           77,564            (13, 10), (17, 11)
seed 10        pass       0           75,635            (8, 10), (13, 11)
seed 17        pass       0           74,318            (10, 10), (14, 10)
seed 16        pass       0           76,742            (8, 11), (10, 10)
=============  =========  ==========  ================  ==============================

The six draws checked 169 of the 247 windows (``scripts/drc/windows.py`` on their folders) and 8 of the 33 on the
macro row: (8, 10), (8, 11), (9, 10), (10, 10),
(13, 10), (13, 11), (14, 10) and (17, 11). Left undrawn are (8, 12), (9, 11), (9, 12), (10, 11), (10, 12), (11, 10),
(11, 11), (11, 12), (12, 10), (12, 11), (12, 12), (13, 12), (14, 11), (14, 12), (15, 10), (15, 11), (15, 12),
(16, 10), (16, 11), (16, 12), (17, 10), (17, 12), (18, 10), (18, 11) and (18, 12), 25 windows, mostly over the
macros' own area and the north edge above them. The macros have no layout of their own, so the deck sees only the
block's wires, vias and grid straps there.

Further draws and the clip run
------------------------------

A later session drew more windows on the same GDS, rebuilt from a clean build folder with ``make grade-gds`` (final
DEF fa92d539bb110250..., as in the release run). We ran 21 more whole draws at three threads, four or eight at once,
each 700 to 1,490 s. Seeds 2 to 5 came first, then the seeds that had held macro-row windows in release 1.2's
draws, then four chosen by probes of seeds 24 to 57 (each started, its 50 clips listed by
``scripts/drc/windows.py``, then stopped) for the last windows off the macro row. Probes of seeds 1, 6, 10, 16 and
17 gave the same macro-row windows as those seeds' whole draws above, so a seed's windows are its own. They are not
release 1.2's for the same seed, though they overlap.

=========  ======  ==========  =============  ===========================================
Draw       Result  Violations  Stock markers  Macro-row windows new to the grade
=========  ======  ==========  =============  ===========================================
seed 2     pass    0           75,754         none
seed 3     pass    0           74,416         none
seed 4     pass    0           75,615         none
seed 5     pass    0           75,213         (12, 12)
seed 11    pass    0           73,965         (18, 10)
seed 12    pass    0           71,517         (13, 12)
seed 14    pass    0           74,928         none
seed 18    pass    0           75,728         (9, 12)
seed 19    pass    0           75,657         (16, 10), (17, 10)
seed 20    pass    0           74,621         (15, 12)
seed 22    pass    0           74,739         (15, 10)
seed 23    pass    0           73,261         none
seed 29    pass    0           76,397         (11, 10), (12, 10), (15, 11)
seed 33    pass    0           72,678         (9, 11), (11, 12), (17, 12)
seed 38    pass    0           71,773         (14, 12)
seed 53    pass    0           72,307         none
seed 58    pass    0           73,347         (11, 11)
seed 26    pass    0           74,933         none
seed 35    pass    0           76,766         (8, 12)
seed 42    pass    0           77,728         none
seed 43    pass    0           74,261         none
=========  ======  ==========  =============  ===========================================

Every draw passed with no violation. With the five seeded draws above, the 26 seeded draws cover 239 of the 247
windows (the sign-off run's own draw was not listed and is left out of the count), and 25 of the 33 over the macro
row. Seeds 26, 42 and 43 were run for (14, 1), (16, 8), (18, 7), (0, 0) and (18, 9). No draw reached eight windows, all
over the upper macro row: (10, 11), (12, 11), (14, 11), (16, 11), (18, 11), (10, 12), (16, 12) and (18, 12).

The clip run gives the rest of the macro row the kit's deck as the flow installs it, as release 1.2 did for its seven
undrawn windows. ``make grade-drc-clip`` clips the GDS to x 77.0 to 186.246 um and y 95.5 to 125.82 um, which holds
all 33 macro-row windows whole with more than 1 um to spare at the cut edges, flattens it and runs the deck on it
(946 s at the deck's eight threads). ``scripts/drc/macro_row.py markers`` then counts the markers by rule, apart
from those within 1 um of the west and south cut edges::

    rule                       inside  at edges
    V7.M8.AUX.2                 13692       700
    V5.M6.AUX.2                  6896       490
    V4.M5.AUX.2                  4792       320
    V6.M7.AUX.2                  4424         0
    LIG.LISD.S.7                 2306        14
    V2.M3.AUX.2                  1076       160
    LIG.S.4-5                     719        51
    M1.S.2                        707        88
    V0.S.1                        593         3
    M4.S.5                        530       138
    M5.S.5                        454        70
    M4.S.3                         12         2
    M4.S.4                          8         2
    total                       36209      6985

Away from the cut edges every marker lies in the 13 rules above, all of them among the 15 that stock blocks break
and the sign-off check counts without judging. At the cut edges 59 further rules fire on the cut shapes (widths,
areas, enclosures). Two of the deck's outputs have no usable name (``M1.S.2`` is written with a blank name and
``LIG.LISD.S.7`` with its name twice and its description in the name), so the script takes the rule from the
description there. This run stands beside the sign-off check and is not part of it.

What was not run
----------------

* No second attempt at the layout was needed, so the grade's margins stand untested: setup at SS of +9.4 ps and hold
  at FF of +7.6 ps on one seed.
* The grade's flow through routing and its early check are in CI, but no CI run of them had finished when this
  record was written. Its early check passed alone in the working build (1,692 s at two threads).
* Eight of the 33 DRC windows over the macro row were never drawn in 27 sign-off draws. They have only the clip run
  of the kit's deck (above).
* Glitch power is not counted, and the macros' power is an estimate, as in release 1.2.
