Chinle-IEX integration notes
============================

Chinle-IEX is the integer execution cluster of one core. The core takes it as a hard macro, one per core, so the
processor places it 96 times. The block is closed flat, as one level, in ASAP7 at 1.175 GHz (a ``clk`` period of
851 ps) with an APB clock ``pclk`` of 4.0 ns. What the ports carry and when is in the Chinle-IEX interface document,
and how the block is built is in the Chinle-IEX specification. These notes give what the core needs to place, supply,
clock, time and test the block, and say how we checked each hand-off view.

Release 2.0 is the 1,250 MHz grade of revision 1 (Release 2.0 below), and its views are the ones to take for the
faster part. Release 1.2 is revision 1 of the block at 1.175 GHz. Its layout is release 1.1's with an ECO (``runs/eco.rst``), which adds
3,243 cells for the new logic of the counters and CONFIG and removes the 2,880 cells that this logic replaces. It
keeps release 1.1's pins, outline and clock tree, and moves none of release 1.1's other cells. The hand-off views of
release 1.2 are written from this revision 1 layout.

The figures of revision 1 below come from the views and checks of the revision 1 layout built from commit b031fae in
the working build, which we call the b031fae build (``make rev1-views``, ``make rev1-check-views`` and the checks
of ``runs/eco.rst``). The sign-off figures of revision 1 are those of the release 1.2 run, ``make signoff`` on a
clean checkout of the release commit, b031fae, which also reads the views back again. Figures named for
release 1.1 come from its release run, ``make signoff`` on a clean checkout of 6309cc8. That run ended with SIGNOFF
PASS, and the project's own checks after it passed, the read-back of the views (``make check-views``) among them.
The sections that the ECO left as they were keep release 1.1's figures. The read-back's bad inputs
(``make check-views-cases``) and the slice script (``make check-views-slices``) were run on release 1.0's build
(commit 9c28270), and neither in release 1.1's release run nor on the revision 1 views, whose outline, pins and
supply shapes equal release 1.0's. Every figure names its run, and the read-back is repeated on every new layout.


Release 2.0, the 1,250 MHz grade
--------------------------------

Release 2.0 is iex_1250, revision 1 at a ``clk`` period of 800 ps. It has revision 1's function and latency, and its
abstract equals release 1.2's in outline, all 1,109 pins and the 34 supply shapes, so it takes release 1.2's place in
the core without a change of floorplan or supply. ``pclk`` stays at 4.0 ns and the shift mode at 5.0 ns. Its views
are written by ``make grade-views`` into ``build/iex_1250/views``, with the same files as release 1.2's. The figures
of this section are from the grade run of ``runs/grade.rst``, whose final DEF and GDS the release 2.0 run rebuilt
unchanged, and from its views' read-back in the working build.

What changes for the core:

* The period. The grade's constraints are the functional mode's with ``clk`` at 800 ps, and every other line is as in
  release 1.2, the port shares among them.
* The port budgets in ps, which shrink with the period: ``issue_*`` 320 ps outside (40%), ``dispatch_*`` and
  ``result_*`` 400 ps (50%), ``load_*`` 440 ps (55%), the scan ports 0 to 15 400 ps, and ``rst_n`` and ``presetn``
  800 ps to their synchronizers. The APB ports and scan port 16 keep their budgets.
* The clock. The tree is new, with a mean arrival of 302.2 ps at SS and 179.0 ps at FF (own clock check), against
  287.9 and 173.2 ps in release 1.2, so the top's spine balances the ``clk`` pin with the grade's figures.
* The power, 26.53 mW of standard cells and 96.60 mW with the macros' estimate on the workload at TT, against 25.12
  and 92.94 mW.
* The models, written from the grade's layout. The functional model's minimum period at ``clk`` is 790.7 ps at SS
  and 513.4 ps at FF, against 800 ps.

===================================  ================  ======================
Figure                               Release 1.2,      Release 2.0,
                                     851 ps            800 ps
===================================  ================  ======================
worst setup slack at SS, ps          +12.3             +9.4
worst hold slack at SS, ps           +27.2             +31.4
worst setup slack at FF, ps          +200.7            +172.0
worst hold slack at FF, ps           +7.7              +7.6
clock insertion at SS / FF, ps       320.8 / 197.1     337.2 / 201.5
clock skew at SS / FF, ps            33.7 / 24.3       29.1 / 17.0
standard-cell power, mW              25.12             26.53
total power, mW                      92.94             96.60
===================================  ================  ======================

The grade's views read back as release 1.2's did (``make grade-check-views``). The netlist with its parasitics gave
+9.4 ps of setup and +20.9 ps of hold at SS and +176.2 and +6.1 ps at FF in the functional mode. The ten named ports
agreed between model and netlist within 0.2 ps in both modes at both corners. The sections below keep release 1.2's
figures, which the grade's differ from only where this section says so.

Revision 1
----------

Revision 1 changes two things that software sees through the APB registers. Each of the 17 event counters stops at
2^48-1 instead of wrapping to a small count, so a count of 2^48-1 means that the counter has reached its limit. The
interface document gives the next value for every counter and increment (Chinle-IEX interface, Counters at their
limit). CONFIG[11:8] reads the revision, which is 1 (revision 0 reads 0 there), so CONFIG reads 0x105 where
revision 0 reads 0x005.

Nothing changes at the block's boundary. The ECO kept release 1.1's pins, outline, clock tree and placement, so the
pins, outline, supplies, clocks, port budgets and scan chains below are release 1.1's. In the b031fae build the
revision 1 abstract equals release 1.1's in its outline of 186.246 by 125.82 um, in all 1,109 pins (the 1,107
signal ports and the two supplies) and in the 34 supply shapes (``scripts/views/compare_lef.py`` on
``build/iex/views/iex.lef`` and ``build/iex/rev1/views/iex.lef``).

Timing and power of each revision, from the sign-off of its release run. The slacks are the functional mode's, and
the power is the testbench's workload run at TT, an estimate (Power below):

===================================  ================  ======================
Figure                               Revision 0,       Revision 1,
                                     release 1.1 run   release 1.2 run
===================================  ================  ======================
worst setup slack at SS, ps          +7.4              +12.3
worst hold slack at SS, ps           +27.1             +27.2
worst setup slack at FF, ps          +201.1            +200.7
worst hold slack at FF, ps           +7.7              +7.7
standard-cell power, mW              25.15             25.12
total power, mW                      92.98             92.94
===================================  ================  ======================


Outline
-------

The block is a rectangle of 186.246 x 125.820 um (23,433.5 um2), with its origin at the south-west corner. The core
area inside it is 181.926 x 121.500 um, 2.16 um in from each edge. We read the abstract and the GDS only in R0,
which puts the clock entry at the south-west corner and the payload macros at the north-east.

The outline is 1.480 times as wide as it is tall, not the 1.5 that the specification asks. The core is 1.497:1, and
the pin margin on all four sides lowers the die's ratio. Both parts keep this outline, since revision 1 is an ECO on
release 1.1's layout and the speed grade shares its pins. The miss stands open in the floorplan check
(``floorplan_die_ratio`` in ``signoff/pending``). A 1.5:1 die of whole rows and sites within the same area would be
187.110 x 124.740 um.

The abstract obstructs M1 to M9 over the whole outline, so the top routes no wire across the block, and signals
reach it only at its pins. Nothing of the block lies outside the outline.


Pins
----

Signal pins are 0.024 um wide and 0.084 um deep, on M5 on the north and south edges and on M4 on the west and east
edges. They stand four tracks (0.192 um) apart, except the load and result data, which enter at the height of their
bit's slice. Slice *b* is the band from y = 16.20 + 1.35 *b* um to 1.35 um above that, measured from the block's
south-west corner, with bit 0 at the south.

======  =====  =====================================================================================  =====
Edge    Layer  Pins, in order                                                                         Count
======  =====  =====================================================================================  =====
north   M5     ``issue_*`` and ``dispatch_*``, one group of 88 per lane, lane 0 westmost, each group  440
               centered over its lane's two payload macros. Within a group, west to east:
               ``issue_valid``, ``issue_entry``, ``issue_src1_sel``, ``issue_src2_sel``,
               ``dispatch_valid``, ``dispatch_entry``, ``dispatch_op``, ``dispatch_imm``,
               ``dispatch_src1_tag``, ``dispatch_src2_tag``, ``dispatch_dst_tag`` and
               ``dispatch_rob``, each from its lowest bit.
west    M4     ``load_data`` bit *b* of both load ports in slice *b*, port 0 at a third of the        142
               band's height and port 1 at two thirds. Above the slices, south to north,
               ``load_valid[0]``, ``load_tag`` of port 0, ``load_valid[1]`` and ``load_tag`` of
               port 1.
east    M4     ``result_data`` bit *b* of every lane in slice *b*, lane 0 lowest, evenly spaced.      405
               Above the slices, lane by lane from lane 0, ``result_valid``, ``result_write``,
               ``result_taken``, ``result_tag`` and ``result_rob``.
south   M5     West to east: ``clk`` 2.65 um from the corner, ``rst_n``, ``scan_en``, then            120
               ``scan_in[k]`` and ``scan_out[k]`` for *k* = 0 to 16, ``presetn``, ``pclk``, and
               the APB pins ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
               ``apb_pwdata``, ``apb_prdata``, ``apb_pready`` and ``apb_pslverr``.
======  =====  =====================================================================================  =====

Every bus runs from its lowest bit, westward first on the north and south edges and southward first on the west and
east edges. Fields of lane *k* are ``f[w*k +: w]``, as in the interface document.


Supplies
--------

``VDD`` and ``VSS`` are the block's own M9 straps, 17 of each, 1.6 um wide and running north to south from
y = 2.151 to 123.669 um. They repeat every 10.8 um, with each ``VSS`` strap 2.6 um west of a ``VDD`` strap.

======  ==========================  ======  =========  ===========
Rail    West edge of strap *k*      Straps  Width      Layer
======  ==========================  ======  =========  ===========
VDD     4.46 + 10.8 *k* um          17      1.6 um     M9
VSS     1.86 + 10.8 *k* um          17      1.6 um     M9
======  ==========================  ======  =========  ===========

Below M9 the block has its own grid down to the cells. A pair of M8 straps runs east to west every 5.4 um, M7 every
10.8 um, M6 every 5.4 um and M5 every 2.7 um. Each payload macro has M5, M6 and M7 straps of its own (pitches 0.96,
2.7 and 5.4 um), whose M7 joins the core's M8. The top connects to the pin shapes and to nothing else, because M9 is
obstructed between them. It can lay its own M9 straps exactly over the block's and carry them on beyond the outline,
or drop vias from the Pad layer onto them. The block's IR drop was analysed with ideal supplies on these 17 shapes
per rail, so the drop of the top's grid at the shapes adds to the block's own (Power below).


Clocks
------

``clk`` enters on the south edge 2.65 um from the south-west corner, the corner farthest from the payload macros and
the east result flops. The core's clock spine must reach that pin, and the tree inside the block takes the clock
from there to every register. ``pclk`` enters 11.1 um from the same corner, and the block does not balance it
against ``clk``.

Insertion delay from the ``clk`` pin to the registers, in ps, of the revision 1 layout (the b031fae build). The ECO
left the clock tree as it was, and the figures moved by up to 4 ps from release 1.1's (316.8 ps of insertion at SS
and 193.4 ps at FF in the release 1.1 run, timed then with the flow's parasitics):

===================================================  =====  =====  ============================================
Figure                                               SS     FF     Run
===================================================  =====  =====  ============================================
Liberty model, least clock tree path                 254.0  154.6  revision 1 views of the b031fae build,
                                                                   rising edge, least input slew
Liberty model, greatest clock tree path              298.0  184.0  same
mean arrival at the registers                        287.9  173.2  own clock check of the b031fae build, with
                                                                   the views' parasitics
latest arrival (insertion)                           320.8  197.1  same
skew                                                 33.7   24.3   same
===================================================  =====  =====  ============================================

The port budgets count from the mean arrival at the registers, not from the pin. A top register that talks to the
block should therefore see its clock edge when the block's registers see theirs on average, which is the time the
edge reaches the ``clk`` pin plus the block's mean insertion. The top's spine balances the ``clk`` pin as a sink with
that insertion, 287.9 ps at SS and 173.2 ps at FF. The Liberty models hold the same latency inside their arcs.
For ``pclk`` the same check gives a mean of 146.3 ps at SS and 81.8 ps at FF, with at most 156.7 and 88.1 ps.


Port budgets
------------

Each interface has a share of its own clock's period outside the block, counted from the mean arrival. Inputs have
a least input delay of 0 and outputs a least output delay of 0, so every port is held for hold too. The shares are
the specification's for the functional mode, and the scan ports and the shift mode take the ones that the sign-off
configuration gives.

================================  =========  =========  ==========================  ==========================
Interface                         Direction  Clock      Functional mode             Shift mode (5.0 ns)
================================  =========  =========  ==========================  ==========================
``issue_*``                       in         ``clk``    40%, 340.4 ps               40%, 2,000 ps
``dispatch_*``                    in         ``clk``    50%, 425.5 ps               50%, 2,500 ps
``load_*``                        in         ``clk``    55%, 468.1 ps               55%, 2,750 ps
``result_*``                      out        ``clk``    50%, 425.5 ps               50%, 2,500 ps
``apb_*``                         in, out    ``pclk``   40%, 1,600 ps               40%, 2,000 ps
``scan_in``, ``scan_out`` 0-15    in, out    ``clk``    50%, 425.5 ps               50%, 2,500 ps
``scan_in``, ``scan_out`` 16      in, out    ``pclk``   50%, 2,000 ps               50%, 2,500 ps
``rst_n``, ``presetn``            in         none       851 ps, no hold check       5,000 ps, no hold check
================================  =========  =========  ==========================  ==========================

Outputs are timed into 5 fF, and inputs from a BUFx2_ASAP7_75t_L in the sign-off constraints. The hand-off
constraints leave the driving cells out, so the top's own drivers count instead.


Resets
------

Both resets are active low and asynchronous at the pins, and each enters a two-flop synchronizer in every domain
that it resets. Every other flop resets synchronously. Each reset must stay low for at least two cycles of its own
clock, and after power-up both are applied before the block is used.

===========  ===========================  =============  =========================================================
Pin          Synchronizer                 Into           Resets
===========  ===========================  =============  =========================================================
``rst_n``    ``u_core_reset_sync``        ``clk``        the lanes, the load ports, the result ports and the
                                                         counters
``presetn``  ``u_apb_reset_sync``         ``pclk``       the APB block
``presetn``  ``u_handshake_reset_sync``   ``clk``        the core side of the counter handshake
===========  ===========================  =============  =========================================================

The interface document gives the first accepting cycle after each reset and what each reset alone does. The
constraints bound the path from each reset pin to its synchronizers' first stages by one ``clk`` period (one shift
period in shift mode) and check no hold on it.


Scan
----

The block has 17 scan chains, which shift at 200 MHz (5.0 ns) on both clocks with ``scan_en`` high. Chains 0 to 15
shift on ``clk`` and chain 16 on ``pclk``, so no chain crosses between the clocks and no lockup latch is needed at
the block's boundary. The scan flops have an inverted output only, so the data inverts at every flop.

============  ============  ===========  =============================================
Chains        Clock         Flops        Lengths
============  ============  ===========  =============================================
0 to 15       ``clk``       9,227        576 or 577 each
16            ``pclk``      175          175
============  ============  ===========  =============================================

Each ``scan_in`` and ``scan_out`` pin has a BUFx2 of its own inside the block, so no pin meets a scan flop directly.
``scan_en`` is not registered. It reaches the 9,544 scan enables and clock-gate test enables through a tree of 556
buffers in six levels, from one root buffer at the pin, with at most 4 loads a buffer above its second level and at
most 19 loads on any net (the floorplan check in the release 1.1 run). Both modes hold it constant, so the top sets it
before the shift starts and no path from it is timed. In shift mode every clock gate is open. The payload contents
are lost in scan test.

Repair puts inverters on some scan paths: in the release 1.1 netlist chain 13 has 591 inversions for 577 flops, and
only chains 2 and 16 have one a flop. A top's own chain tracing must take every inverter, clock inverters too, as
inverting. The scan shift simulation of the release run shifted through all 17 chains of the final netlist.


Power
-----

The workload run of the testbench (``+test=workload``) draws 92.94 mW at TT in the functional mode
in revision 1, in the release 1.2 run. The ten payload macros count 6.8 mW each (67.83 mW together), the 4.8 mW of
their typical Liberty and the 2.0 mW that the specification's limits add, so the total is an estimate. The standard
cells draw 25.12 mW of it, against the specification's goal of at most 25.3 mW. Revision 0 drew
92.98 mW in the release 1.1 run, 25.15 mW of it in the standard cells. No count of the workload comes near 2^48, so
the workload runs the same in both revisions.

The specification gives the block 3% of static IR drop per rail, measured with ideal supplies at its M9 pins. The
top's grid drops further before those pins, and that drop adds to the block's, so the core budgets for the sum.

Static IR drop of the block with ideal supplies at the 17 M9 pin shapes of each rail, from each release run:

=====  ============================  ============================
Rail   Revision 0, release 1.1 run   Revision 1, release 1.2 run
=====  ============================  ============================
VDD    1.08%, 7.6 mV                 1.08%, 7.6 mV
VSS    1.32%, 9.3 mV                 1.32%, 9.2 mV
=====  ============================  ============================

In revision 0 both rails were within the limit, with the worst point on VDD at the payload macro ``u_ram_low`` of
lane 0 and the worst on VSS at the same macro of lane 1.


Payload macros
--------------

Each lane has two ``fakeregfile_32x46`` macros of the kit. Their Liberty view is typical only, and both corners read
it with 10% derates either way, so every timing figure on a path through a macro is an estimate. The kit draws them
as an abstract only, so the GDS holds an empty cell ``fakeregfile_32x46`` in their place, which a real memory must
replace before tape-out. Power and IR take each at 6.8 mW, its typical Liberty's 4.8 mW and the 2.0 mW that the
specification adds, so the power and IR figures are estimates too.


Slice placement script
----------------------

``flow/slices.tcl`` places the datapath flops of the register file, the bypass operands, the lanes and the load and
result ports in 64 bit-slice bands, in bit order, and fixes them. The flow runs it before global placement
(``PRE_GLOBAL_PLACE_TCL``). It sources ``flow/layout_plan.tcl``, which holds the plan that the layout scripts and
checks share. It needs:

* a database with the block's floorplan, that is the core area, the rows, the ten macros placed and the tap cells
  fixed, with or without a first placement of the other cells,
* the flops under the names that synthesis gives the RTL's registers, such as
  ``u_regfile.g_entry[33].value[55]$_DFF_P_``, which ``layout_plan.tcl`` matches after it drops the escapes and the
  cell suffix. Each column may hold each of bits 0 to 63 at most once, and a group with no flop stops the script.

It reports the width of each column group and the number of flops fixed. In a plain OpenROAD session started from
the checkout, it runs on the floorplan's DEF like this::

    read_lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
    read_lef $PLATFORM_DIR/lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $PLATFORM_DIR/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $PLATFORM_DIR/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $PLATFORM_DIR/lef/fakeregfile_32x46.lef
    read_def build/iex/floorplan/iex_floorplan.def
    source flow/slices.tcl

``make check-views-slices`` does the same with ``scripts/views/place_slices.tcl``, writes the result as DEF and
checks it with the slice band check. On the release run's floorplan it fixed 6,464 flops with no bit absent, in 64
bands of five rows (1.35 um) from y = 16.20 to 102.60 um, and both sessions took about 20 s at four threads. Every one of
the 6,464 flops got the place and orientation that it has in the release layout's placement.


Hand-off views
--------------

``make views`` writes the views under ``build/iex/views`` from the final layout, in one session for each mode and
corner. Each session reads its mode's constraints without the driving cells and writes them back for its own corner,
with the port budgets counted from the register nearest that corner's mean arrival. These four constraint files are
the ones for the top. ``iex_func_model.sdc`` and ``iex_shift_model.sdc`` in the same folder are only their sources,
and they load only beside the sign-off command's SDC helper. Every session also writes the Liberty model of its mode
and corner, whose library name gives both (``iex_shift_fast`` in ``iex_shift_fast.lib``), and the slow functional one
writes the abstract.

The parasitics are extracted for the views, as sign-off extracts them, and not taken from the flow. Before the
sessions of a corner, OpenROAD extracts the final DEF with that corner's libraries, the kit's rules and the
platform's via resistance, and writes ``iex_slow.spef`` or ``iex_fast.spef``. The sessions of the corner read that
file, so each model is timed on the parasitics that ship beside it. The kit's rules hold one model, which sign-off
also takes at both corners, so the two files hold the same parasitics. The flow's own extraction, by the router,
gives 9% more wire capacitance, and a model written from it missed the period at SS (``runs/views.rst``).
``make check-views`` reads each view back on its own and fails on a view that is missing, empty or does not load.
The bad inputs of ``tests/cases/views`` show that each check fails (``make check-views-cases``).

=======================  ========================  =============================================================
View                     File                      Read back with, and checked against
=======================  ========================  =============================================================
abstract                 ``iex.lef``               OpenROAD: size equal to the final DEF's die, every port of the
                                                   netlist a pin on its edge and layer of the pin plan, load and
                                                   result data in bit order, ``clk`` within 10 um of the corner,
                                                   supplies on M9 only, obstructions on M1 to M7
layout                   ``iex.gds``               KLayout: one top cell ``iex`` with the die's extent, no empty
                                                   cell but the payload macro
netlist and parasitics   ``iex.v``,                OpenSTA, with the kit's Liberty of the same corner: every
                         ``iex_slow.spef``,        endpoint and register clock pin timed, every driver with a load
                         ``iex_fast.spef``         annotated, worst setup and hold slack of each mode at SS and FF,
                                                   none negative
constraints              ``iex_func_slow.sdc``,    read with the netlist above, each at its own corner
                         ``iex_func_fast.sdc``,
                         ``iex_shift_slow.sdc``,
                         ``iex_shift_fast.sdc``
Liberty models           ``iex_func_slow.lib``,    OpenSTA: setup and hold arcs at every data input from its
                         ``iex_func_fast.lib``,    clock, clock-to-output arcs at every output, period and
                         ``iex_shift_slow.lib``,   clock tree arcs at both clocks, each clock's minimum period
                         ``iex_shift_fast.lib``    at most its period in the constraints of the model's own mode
                                                   and corner (5 ns for both clocks in shift), and ten named
                                                   ports timed through the model against the netlist with its
                                                   parasitics in the same mode, within 5 ps
=======================  ========================  =============================================================

The resets have setup arcs only, because the constraints check no hold on them, and ``scan_en`` has none, because
each mode holds it at a constant, low in the functional mode and high in shift. The Liberty check takes the mode of
a model from its library name and that of the constraints from their constant on ``scan_en``, and fails where the
two differ, so no model is held to the other mode's period.

Read-back results
~~~~~~~~~~~~~~~~~

The views of release 1.2 are those of the revision 1 layout, which ``make rev1-views`` writes under
``build/iex/rev1/views`` in the same way. In the b031fae build, ``make rev1-check-views`` read them back and passed
every check. The abstract's size is the die's, all 1,107 ports are pins on their edges (440 north, 142 west, 405
east, 120 south), ``clk`` is 2.65 um from the corner, each rail has 17 M9 shapes and M1 to M9 are obstructed. The
GDS has the one top cell ``iex`` with the die's extent and no empty cell but ``fakeregfile_32x46``. The netlist
has 126 drivers without parasitics, all on outputs that drive nothing. Each Liberty model has setup and hold arcs
at 646 inputs and clock-to-output arcs at all 456 outputs. The abstract equals release 1.1's in outline, pins and
supply shapes (Revision 1 above).

Worst slack of the netlist with its parasitics and each mode's constraints at their own corner, in ps, in the
b031fae build's read-back, beside the release 1.2 run's slack check of revision 1:

=====  ======  =====  =========  =========================================  ======================
Mode   Corner  Check  Read-back  Worst endpoint of the read-back            Release 1.2 run
=====  ======  =====  =========  =========================================  ======================
func   SS      setup  +12.3      ``g_lane[4].u_lane.ex2_result[0]``         +12.3
func   SS      hold   +20.4      ``u_apb.pwdata_q[24]``                     +27.2
func   FF      setup  +200.8     ``scan_out[10]``                           +200.7
func   FF      hold   +0.5       ``u_load.g_port[0].tag_q[4]``              +7.7
shift  SS      setup  +1,926.0   ``u_load.g_port[0].u_gate.u_icg/ENA``      +1,919.7
shift  SS      hold   +20.4      ``u_apb.pwdata_q[24]``                     +27.2
shift  FF      setup  +2,072.8   ``u_load.g_port[0].u_gate.u_icg/ENA``      +2,069.8
shift  FF      hold   +0.5       ``u_load.g_port[0].tag_q[4]``              +7.7
=====  ======  =====  =========  =========================================  ======================

Setup at SS reads +12.3 ps. Release 1.1's views of the same extraction, read back in the working build, gave +7.4 ps
on a path into ``u_counters.g_counter[12].value[47]``, whose input the ECO moved onto its new cone. The models'
minimum periods at ``clk`` are 844.7 ps at SS and 522.1 ps at FF, against the period of 851 ps, and at ``pclk``
1,095.3 and 546.3 ps against 4 ns. The SS figure is 6.0 ps above the 838.7 ps that the read-back's worst setup gives.
The model is written by the router's timer, which on the same parasitics puts the worst register path at +6.3 ps,
where OpenSTA meets every register path with 12.3 ps or more. In release 1.1 the two differed by 2.3 ps.

The worst holds of the read-back are on input paths into their first registers. In release 1.1 the read-back's worst
holds were lower than sign-off's (+18.9 and +0.5 ps at SS and FF in the read-back of the same extraction, +27.1 and
+7.7 ps in the release run), for two reasons that hold for revision 1 too. The hand-off constraints have no driving
cells, so an input reaches its first register sooner than behind the BUFx2 that the sign-off constraints put at every
input. And the budgets count from one reference register per clock, the one nearest the mean at that corner, while
the first registers of ``apb_pwdata`` and ``load_tag`` take their clock later than that register. The top times these
ports with its own drivers and against its own clock, so it reads neither figure.

The named ports, timed alone from or to their clock's edge at the block's pin, in the model and in the netlist with
its parasitics, in ps, in the b031fae build's read-back of the revision 1 views. The model takes the 5% cell-delay
derate that the top applies to every cell. Its clock-to-output arcs carry no derate of their own, while its setup
and hold arcs already hold the block's, so a top that times the model without its 5% reads every clock-to-output 5%
short.

=======================  ===================  ========  ========  ========  ========
Port                     Figure               SS model  SS block  FF model  FF block
=======================  ===================  ========  ========  ========  ========
``issue_valid[0]``       setup                -53.9     -53.9     -61.3     -61.3
``issue_valid[0]``       hold                 170.7     170.7     117.6     117.6
``issue_src1_sel[19]``   setup                -107.6    -107.6    -85.0     -85.0
``issue_src1_sel[19]``   hold                 192.5     192.5     132.4     132.4
``dispatch_imm[31]``     setup                -75.6     -75.5     -73.4     -73.4
``dispatch_imm[31]``     hold                 175.4     175.3     125.3     125.2
``load_data[0]``         setup                -104.3    -104.2    -86.9     -86.9
``load_data[0]``         hold                 195.7     195.6     132.1     132.0
``load_data[127]``       setup                -65.1     -65.1     -71.6     -71.6
``load_data[127]``       hold                 166.1     166.1     118.3     118.2
``result_data[0]``       clock to output max  511.7     511.7     280.4     280.4
``result_data[0]``       clock to output min  432.7     433.0     243.4     243.6
``result_data[319]``     clock to output max  498.7     498.6     272.0     272.0
``result_data[319]``     clock to output min  418.3     418.4     235.0     235.2
``result_valid[4]``      clock to output max  466.3     466.3     259.0     259.0
``result_valid[4]``      clock to output min  398.0     398.1     226.1     226.1
``apb_pwdata[0]``        setup                8.7       8.7       -9.6      -9.6
``apb_pwdata[0]``        hold                 44.8      44.9      41.0      41.0
``apb_prdata[31]``       clock to output max  370.1     370.4     193.0     193.0
``apb_prdata[31]``       clock to output min  302.7     302.8     166.7     166.8
=======================  ===================  ========  ========  ========  ========

Every figure agrees within 0.3 ps, against the check's limit of 5 ps. Against release 1.1's views of the same
extraction, read back in the working build, no figure of the table moved by more than 3.0 ps. The arcs count from the
clock pin, and the negative setup and long hold of the inputs are the clock's insertion inside the block, which the
port budgets take up by counting from the mean arrival.

Shift mode needs one step that the top must repeat. The kit's clock gate has an arc without a condition for the rising
clock and arcs with conditions on its SE and ENA pins for the falling one. With ``scan_en`` held at 1, OpenSTA keeps
only the conditioned arcs, so every register behind a clock gate loses its rising clock and goes untimed (13,053
endpoints of release 1.0's views at SS). The read-back therefore moves the constant from the ``scan_en`` port to the scan
flops' own SE pins, which times the gates as open. A top that times the block's netlist in shift mode needs the same.

The shift models need no such step. They are written with ``scan_en`` held high at its port, as the shift constraints
hold it, and the router's timer keeps every register behind a clock gate in them. We made and read back the four
models on release 1.1's layout in the working build (``make views`` and ``make check-views``), where each shift model
has the same arcs at every pin as the functional model of its corner, and no value of the two differs by more than
0.3 ps. The timer keeps the checks at the scan flops' D pins with SE high, so the shift models keep setup and hold
arcs at the functional inputs, which the shift constraints also time, and their minimum period is that of the
functional register paths, not of the chains. The minimum periods of that run, in ps:

======  =====  ==========  ==========  ======
Mode    Clock  SS model    FF model    Period
======  =====  ==========  ==========  ======
func    clk    845.9       528.8       851
func    pclk   1,020.5     513.7       4,000
shift   clk    845.9       528.8       5,000
shift   pclk   1,020.5     513.7       5,000
======  =====  ==========  ==========  ======

The named ports of each shift model agree with the netlist's shift timing within 0.2 ps at both corners.


What was not checked
--------------------

* No top was built with the views. The abstract and the GDS were read in R0 only, and whether a top's router reaches
  the M9 pins inside the M9 obstruction, and a merged top's DRC and LVS, were not tried.
* The shift models were made and read back on release 1.1's layout only. Release 1.2's views, of the revision 1
  layout, were not made again, so they hold the functional models alone. The models carry no power data, and their
  ``area`` (13,515.2 um2 in revision 1) is a sum of cell areas, not the outline's.
* Of the model's arcs only the ten named ports were compared in value, at SS and FF. The other ports were checked
  for the presence of their arcs. The minimum period was compared with the clock's period only, and the pulse width
  arcs were not compared. The minimum period is the period less the worst register-to-register setup slack of the
  views' parasitics, so it already holds the 25 ps setup uncertainty.
* The reset pins carry no input delay, so OpenSTA does not time the one-period bound from ``rst_n`` and ``presetn``
  to their synchronizers' first stages in either mode, and the read-back lets those three endpoints pass untimed.
* The views' extraction was compared with sign-off's on release 1.1's layout only, where both gave 206.48 pF of
  wire capacitance. Revision 1's views use the same extraction, and we did not compare it with sign-off's on the
  revision 1 layout. The SS and FF files are equal but for their date, because the kit's rules hold one model.
* The read-back figures are the b031fae build's. The release 1.2 run reads its own views back, and we did not
  compare its layout with the b031fae build's.
* The read-back did not simulate the netlist or prove it equal to anything. In the b031fae build the revision 1
  netlist was proved equal to the patched RTL, with ``scan_en`` at 0 only, and its 17 chains were traced and
  shifted (``make rev1-checks``).
* Every path through a payload macro rests on its typical-only view, so those slacks and arcs are estimates.
