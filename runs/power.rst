Standard-cell power of release 1.1
==================================

The specification's limits for release 1.1 add a goal on ``logic_power_mw``, the sign-off power of the workload
run at TT less the payload macros' share, of at most 25.3 mW, 10% below release 1.0. The clock, the constraints
and the bench stay as they were. We judged each change on a routed layout with
``signoff run signoff/iex.toml --only power,goals,slack`` to a folder of its own, and grouped the per-instance
table ``power/instances.tsv`` by class with ``scripts/power/classes.py``. Classes go by cell for registers
(``SDFH*``) and clock gates (``ICG*``) and by instance name for the rest: ``rebuffer*`` for setup repair,
``load_slew*`` for slew repair, ``clkbuf*`` for the clock tree, ``hold*`` for hold repair, ``input*``,
``output*`` and the scan port buffers for ports, ``scan_enable_tree*`` for the scan enable tree, and every other
cell as logic from synthesis. The counters' ``hold_q`` flops are registers here.

Release 1.0
-----------

The release run of 9c28270 gave 96.02 mW, of which the ten macros took 67.86 mW (6.8 mW each, their typical
Liberty's 4.8 mW and the limits' 2.0 mW), so ``logic_power_mw`` was 28.157 mW.

==========================  =======  ==========  ========  =========  =======  ======
Class                       Cells    Area (um2)  Internal  Switching  Leakage  mW
==========================  =======  ==========  ========  =========  =======  ======
registers                   9,402    3,431.9     7.226     1.492      0.026    8.744
logic from synthesis        61,140   7,830.1     2.604     4.727      0.051    7.382
setup-repair buffers        10,292   897.1       0.844     4.594      0.060    5.498
slew-repair buffers         46       4.9         0.005     0.025      0.000    0.030
clock tree buffers          940      137.0       1.527     2.603      0.003    4.133
hold buffers                5,386    455.3       1.362     0.389      0.001    1.752
port buffers                1,104    67.0        0.116     0.339      0.000    0.455
scan enable tree            555      63.5        0.000     0.000      0.002    0.002
clock gates                 132      34.6        0.123     0.038      0.000    0.161
standard cells              88,997   12,921.5    13.806    14.208     0.143    28.157
==========================  =======  ==========  ========  =========  =======  ======

Leakage is half a percent at TT, so threshold voltage matters here for its internal energy, not its leakage. The
clock reaches 41% of the standard-cell power: registers' clock pins, the tree and the gates.

Setup-repair buffers
--------------------

Almost all ``rebuffer`` cells come from the timing-driven global placement, which buffers and sizes for slew, load
and the clock while it spreads the cells. Its log says so (``Total timing-driven delta area: 882.91 (+9.71%)``),
and it left 10,723. The setup repair after detailed placement took out 2,359 and put in 2,161, the repair after the
tree took out 641 and put in 453, and global routing and the ECO added none.

We traced each buffer back through buffers to the cell that drives its tree. Most of the power sits on the result
broadcast, where each lane's EX2 result goes to the ten operand selects, the register-file write selects of all 64
entries and the result port.

=============================================  =======  ======
Root of the buffer tree                        Buffers  mW
=============================================  =======  ======
``ex2_result`` of the lanes                    1,424    2.484
logic cells                                    3,588    1.470
``ex1_sum`` of the lanes                       291      0.295
load port data registers                       301      0.226
register-file entries                          2,678    0.225
register-file read selects                     200      0.220
other registers and ports                      1,810    0.578
=============================================  =======  ======

Four fifths of their power is switching on the nets they drive, which the wire would cost without them too. Two
tries to make fewer of them both cost power. Without the placement's buffering (``GPL_KEEP_OVERFLOW = 0``) the
slew repair put 6,500 buffers on the same nets, the flops drove the long nets themselves, and the block took
28.646 mW, 1.55 mW more than the same flow with it. Giving spare slack to area and power in placement and repair
(``set_opt_config -spend_slack 1``) took 28.442 mW, 0.29 mW more than release 1.0, with 809 more hold buffers. We
keep the placement's buffering. The buffers now cost less for two other reasons below: the power pricing of the
workload sizes them for their activity, and the ECO's recovery sizes them down where slack allows.

Hold buffers
------------

The flow repaired hold with a margin of 10 ps on top of the specification's 8 ps uncertainty. We read the hold
slack of every endpoint of the release 1.0 layout at FF twice: once as the flow reads it, both corners loaded with
the flow's extraction, and once as sign-off reads it, one corner with sign-off's extraction
(``scripts/timing/hold_slacks.tcl``, compared by ``scripts/timing/hold_difference.py``).

==============================================  =========
Flow's slack less sign-off's, 10,520 endpoints  ps
within 40 ps of a miss at sign-off
==============================================  =========
median                                          0.91
99%                                             3.14
99.9%                                           4.25
largest (``u_apb.pwdata_q[7]``)                 4.96
least                                           -5.06
==============================================  =========

The worst endpoint read 10.11 ps in the flow and 9.55 ps at sign-off. The flow's margin is now 5 ps, the largest
difference that we measured. With 5 ps alone the hold buffers fell from 5,386 to 4,947 and the block to 28.036 mW,
but the global route then needed 913 more setup-repair buffers.

Most hold buffers were RVT ``BUFx2`` and ``BUFx4``. The platform bars the kit's delay cells with all of its weakest
drives, though ``HB1xp67`` to ``HB4xp67`` give 17 to 47 ps at an internal energy per edge of 0.06 to 0.08 in the
Liberty's units, against 0.17 for ``BUFx2`` and 0.35 for ``BUFx4`` (RVT, TT, least slew and load). The hooks of the tree, global routing and the ECO now free them for
the repair. With both changes the hold buffers fell to 3,891 at 0.953 mW, and the block to 27.096 mW.

Clock tree
----------

The active leaves of the tree are 222 ``BUFx8`` with 16 sinks each (1.84 mW), 57 ``BUFx12`` with 7 (0.87 mW) and
100 ``BUFx4`` with 10 (0.47 mW). Of their switching power, the flops' clock pins take about 1.4 mW and the wires
the rest. We gave the tree builder ``BUFx6f`` in place of ``BUFx8``, since it has 29% less internal energy and less
delay. The tree then took 4.212 mW against 4.143 and the block 27.149 mW, so we kept the old list. The tree became
cheaper by the finer gates below, which stop 545 more flops on most cycles: 3.85 mW in the release 1.1 run. The
insertion, skew and port spread stay within the own clock check's limits (release record).

Registers and logic
-------------------

An ungated lane flop's clock pin costs about 1.5 uW at the workload's 72% occupancy, and the power report showed two
groups that load on every valid cycle while few operations read them. The EX1 shift register (shift operand, fill
and distance digits, 77 flops a lane) feeds only the shifter, whose result EX2 masks unless the operation is a shift,
about one operation in five of the workload. The PL immediate (32 flops a lane) is read only when the immediate flag
is set, in 30% of operations. Each now has a clock gate of its own, enabled by the stage's valid bit and the
operation's need (specification, Clock gating). The shifter's logic stops with its register. With the shift gate
the block fell from 26.884 to 25.696 mW: registers 0.57 mW, logic 0.35 mW and the clock tree 0.25 mW. The bench,
coverage and mutants pass on the new RTL.

Flops in RVT take about 7% less internal energy at the clock pin. Swapping flops with over 60 ps of setup slack to
RVT at placement cost as much in setup repair as it saved (27.079 mW). In the ECO on the extracted routed layout,
the flops with over 20 ps of setup slack at their input and output take the RVT twin, which has the same layout,
and ``repair_timing -recover_power 100 -setup_margin 5`` sizes down and raises the threshold voltage of cells on
paths with slack. Without the margin the recovery ended 0.014 ps short and took itself back entirely. On the hold
layout this took the block from 27.096 to 26.473 mW, and it now ends with a slew repair, since it once left 12 pins
over the slew limit.

The tool keeps a recovery only if the worst slack ends no lower than it began. In the second release 1.1 run
(a56efc9) the swaps left one path 0.136 ps short, the recovery that followed was taken back whole (``RSZ-9930``,
worst slack -2.893 ps), and the block took 25.543 mW, over the goal. A recovery run first, from a layout with
22.1 ps to spare, was taken back too, since it ended at 2.1 ps. The ECO now recovers once before the swaps, moves a
swapped flop back to its first flavor where a path through it still misses, and recovers again behind the swaps,
where the worst slack is near zero. On the same routed layout the second recovery held: 6,029 cells resized and
1.3% of cell area.

Power pricing of the workload
-----------------------------

The layout tool can price the power of a test's port waves while it places and repairs. The build now writes the
waves of the bench's workload run from the RTL and each layout hook hands them to the tool (``tools/``). Alone this
took the block from 28.157 to 27.852 mW, and on top of the hold changes from 27.096 to 26.884 mW.

Steps
-----

Each row is a routed layout judged by ``--only power,goals,slack``, on a working tree of ad77db9 with the changes
named. Setup is the worst at SS and hold the worst at FF, both in the functional mode.

=========================================  =======  ==========  ========  ========  ========
Layout                                     Cells    Area (um2)  mW        Setup ps  Hold ps
=========================================  =======  ==========  ========  ========  ========
release 1.0 (9c28270)                      88,997   12,921.5    28.157    +28.3     +9.5
hold margin 5 ps                           89,531   12,885.5    28.036    +25.0     +5.3
spare slack to power                       90,038   13,077.5    28.442    +23.2     +8.9
power pricing                              90,003   13,042.7    27.852    +39.3     +9.5
hold margin 5 ps and delay cells (H)       88,013   12,737.6    27.096    +28.6     +3.6
H, RVT flops at placement                  87,099   12,852.3    27.079    +33.8     +5.7
H, no buffering in global placement        83,680   12,835.4    28.646    +27.5     +5.8
H, ``BUFx6f`` in the tree                  88,360   12,754.3    27.149    +31.4     +4.4
H, ECO with RVT flops and recovery         88,013   12,603.5    26.473    +11.1     +3.6
H and power pricing (HP)                   89,945   12,927.5    26.884    +32.1     +5.1
HP and the shift gate                      88,638   12,959.1    25.696    +22.5     +4.8
HP, both gates, ECO recovery (d2b10c3)     87,668   12,613.9    24.855    +11.7     +5.8
the same on release 1.0's core (a56efc9)   87,753   12,836.7    25.543    n/a       n/a
with the second recovery (6309cc8)         87,753   12,649.6    25.153    +7.4      +7.7
=========================================  =======  ==========  ========  ========  ========

A recovery in the ECO without a setup margin (not judged) was taken back by the tool and left the layout of
release 1.0.

Release 1.1
-----------

The release run of 6309cc8 (release record) gave 92.978 mW, of which the macros took 67.825 mW, so
``logic_power_mw`` is 25.153 mW, 10.7% below release 1.0 and within the goal of 25.3 mW. The first release 1.1 run
had given 24.855 mW on an outline sized from the new netlist, and the second 25.543 mW with its recovery taken back.

==========================  =======  =======  ========  =========  ========  ========  ===========
Class                       Cells    Cells    Area 1.0  Area 1.1   mW 1.0    mW 1.1    Change (mW)
                            1.0      1.1      (um2)     (um2)
==========================  =======  =======  ========  =========  ========  ========  ===========
registers                   9,402    9,402    3,431.9   3,431.5    8.744     7.739     -1.005
logic from synthesis        61,140   60,991   7,830.1   7,806.1    7.382     6.725     -0.657
setup-repair buffers        10,292   10,582   897.1     818.6      5.498     5.137     -0.361
slew-repair buffers         46       49       4.9       4.4        0.030     0.027     -0.003
clock tree buffers          940      918      137.0     135.9      4.133     4.028     -0.105
hold buffers                5,386    4,010    455.3     285.5      1.752     0.896     -0.856
port buffers                1,104    1,104    67.0      66.8       0.455     0.431     -0.024
scan enable tree            555      555      63.5      63.5       0.002     0.002     0.000
clock gates                 132      142      34.6      37.3       0.161     0.168     +0.007
standard cells              88,997   87,753   12,921.5  12,649.6   28.157    25.153    -3.004
==========================  =======  =======  ========  =========  ========  ========  ===========

==========  ==========  ==========  ==========  ==========
Release     Setup SS    Setup FF    Hold SS     Hold FF
==========  ==========  ==========  ==========  ==========
1.0         +28.3 ps    +188.1 ps   +27.6 ps    +9.5 ps
1.1         +7.4 ps     +201.1 ps   +27.1 ps    +7.7 ps
==========  ==========  ==========  ==========  ==========

The power was paid for in setup slack at SS, which fell by 20.9 ps, mostly to the ECO's recovery and RVT flops:
on the hold layout those two took it from +28.6 to +11.1 ps. Hold at FF holds 2.7 ps over the 5 ps margin. Registers
keep their count and area, since the RVT twins have the same size, and their power fell by the finer gates and the
threshold voltage. The goal is met by 0.147 mW, about half of the 0.30 mW between this layout and the first run's,
whose outline differed (Not checked).

Not checked
-----------

* Each layout was judged once, at four threads and the flow's one seed. The same flow on the outline of the netlist
  and on release 1.0's outline gave 24.855 and 25.153 mW, so a step of a few tenths of a milliwatt, such as the
  clock tree's buffer list, may lie within the spread between layouts, and the 0.147 mW left under the goal may
  not hold for another layout.
* Sign-off counts no glitches, and the layout tool's pricing plays the workload on the netlist with the macros'
  outputs moving at random, so its choices rest on an activity that differs from sign-off's.
* The 20 ps threshold for RVT flops in the ECO and the 5 ps margin of the recovery are reasoned from the RVT twin's
  delay and the tool's behaviour, not swept. The flops with less slack stay LVT.
* The hold margin was measured on the release 1.0 layout. On the release 1.1 layout the worst FF hold is 7.7 ps, so
  the margin held, but we did not measure the flow-to-sign-off difference on it again.
* The macros' 67.8 mW is their typical Liberty and the specification's 2.0 mW each. Nothing in the layout changes it,
  and a real memory's view would.
