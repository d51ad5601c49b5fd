=====================
Release sign-off runs
=====================

The release run is ``make signoff`` on a clean checkout of the release commit, with an empty ``build/``. It
synthesizes the RTL, runs every stage to the GDS and the hand-off views at four threads, runs the whole sign-off
with ``--record``, and then the project's own checks: the layout checks, equivalence, scan shift, four-state reset,
the clock tree and the read-back of the views. From release 1.2 on it does the same for revision 1 behind its ECO,
and from release 2.0 on for the speed grade iex_1250, in a chain of its own beside the other two.
Release 2.1 took two such runs, release 1.1 three and release 1.0 five.


Release 2.1
===========

Release 2.1 carries the fix of the counter access in a core reset into both delivered parts (``counter_reset.rst``):
``iex_rev1``, the ECO on release 1.1's layout, and ``iex_1250``, a new flow run of the grade. Its release run signs
off the same three names as release 2.0. It took two runs: the first, of 93d4405, signed off the three names but
stopped at the project's own checks, and the second, of dd07742, passed as one command.

Second run, commit dd07742
--------------------------

Commit dd07742 holds the locked limits, whose die-area comments now give the die as 186.246 x 125.820 um, and
aa08878's passing of the kit's path to the layout checks. ``make signoff`` ran once, as one command, on a clean
clone of dd07742 with an empty ``build/`` and an empty environment (``env -i`` with only ``PATH``, ``TMPDIR=/tmp``
and an empty home folder, as CI has it), at the Makefile's thread counts. It started at 23:20 UTC on 24 December
and ended with::

    signoff: exit 0 after 15692 s

The steps and their times, from ``build/release``:

============================  =====  ========  ================================================
Step                          Exit   Time (s)  Content
============================  =====  ========  ================================================
rev1_sources, grade check     0                revision 1's sources, the grade's constraints
iex_1250_layout               0         2,151  grade's flow to views, eight threads
iex_layouts                   0         3,236  release 1.1's flow, revision 1's ECO, both views
iex_1250_signoff              0         6,322  grade's sign-off run
iex_signoff                   0         5,501  release 1.1's sign-off run
iex_1250_checks               0         1,126  grade's own checks
iex_rev1_signoff              0         9,793  revision 1's sign-off run, after a wait for a slot
iex_checks                    0         1,136  release 1.1's own checks
iex_rev1_checks               0         1,524  revision 1's own checks
compare-grade-abstract        0                the grade's abstract against revision 1's
``make signoff``              0        15,692  the whole run, 4 h 21 min 32 s
============================  =====  ========  ================================================

The sign-off runs ended with::

    SIGNOFF PASS iex_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iex: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iex_rev1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and the project's own checks of each layout as below, with the grade's abstract comparison printing ``outline,
pins and supply shapes equal`` (186.246 by 125.82 um, 1,109 pins, 34 supply shapes).

==========================================  ====================  ====================  ====================
Own check                                   iex                   iex_rev1              iex_1250
==========================================  ====================  ====================  ====================
utilization, SLVT, slice bands              pass                  pass                  pass
floorplan (halos, orientation, ratio)       pass, ratio OPEN      pass, ratio OPEN      pass, ratio OPEN
equivalence of the final netlist            pass                  pass                  pass
scan trace and shift, 17 chains             577 bits              578 bits              577 bits
four-state reset                            pass                  pass                  pass
clock, both modes at SS and FF              pass                  pass                  pass
views read back (LEF, GDS, netlists,        pass                  pass                  pass
Liberty of both modes at SS and FF)
==========================================  ====================  ====================  ====================

The floorplan check printed ``OPEN floorplan_die_ratio: the die is 186.246 x 125.820 um, 1.480 times as wide as
tall, not 1.5, as signoff/pending lists`` on each layout. No own check printed FAIL.

The final DEFs are the first run's byte for byte: release 1.1's ``198aff52...7a67153``, as in every release since
1.1, revision 1's ``fb8feffc40604d7e...`` and the grade's ``ad557e986bdd9418...``. ``runs/signoff.csv``, written by
the three runs' ``--record``, is the first run's byte for byte, so every figure below holds for both runs.

Figures
-------

Worst slack in each mode and corner, from the ``slack`` checks, in ps:

=====  ======  ===================  ===================  ===================  ===================
Mode   Corner  iex_rev1 setup       iex_rev1 hold        iex_1250 setup       iex_1250 hold
=====  ======  ===================  ===================  ===================  ===================
func   SS      +12.5                +25.4                +9.2                 +28.9
func   TT      +141.0               +15.3                +123.9               +17.1
func   FF      +200.4               +7.0                 +175.7               +7.4
shift  SS      +1,915.5             +25.4                +1,918.1             +28.9
=====  ======  ===================  ===================  ===================  ===================

Revision 1's standard-cell power is 25.13 mW (limit 25.3) and the grade's 26.61 mW (goal 28.0), 92.95 and 96.71 mW
with the macros. IR drop is 1.08% and 1.32% on revision 1's rails and 1.12% and 1.36% on the grade's. DRC found
no violation in either layout's 50 windows (75,582 and 73,535 stock markers). Revision 1's frozen check passed with
3,408 cells added, 3,002 removed and none moved, the new register being the clock tree's one new sink.

First run, commit 93d4405
-------------------------

``make signoff`` ran once on a clean checkout of 93d4405 with an empty ``build/``, this time in an empty environment
(``env -i`` with only ``PATH`` and an empty home folder), as one command. It built the three layouts, and each
sign-off run ended with SIGNOFF PASS. The project's own checks did not run under it: the grade's chain stopped
after 4 s with::

    FAIL utilization: cannot check: neither PLATFORM_DIR nor FLOW_HOME gives the kit

The layout checks found the kit only through ``FLOW_HOME`` in the shell, which the machine's login sets and the empty
environment lacked, so ``make signoff`` ended with exit 2 and release 1.1's and revision 1's chains stopped at the
same check. Commit aa08878 passes the kit's path from make to each layout check. Its checkout, on the release run's
build and again in an empty environment, ran the targets that the release run had left, ``check-layout checks
check-views`` for each layout and the grade's abstract comparison, and every one passed. Nothing was rebuilt: every
stage's content stamp was unchanged. The steps and their times, from ``build/release``:

==========================  =====  ========  ================================================
Step                        Exit   Time (s)  Content
==========================  =====  ========  ================================================
iex_1250_layout             0         1,935  grade's flow to views, eight threads
iex_layouts                 0         3,028  release 1.1's flow, revision 1's ECO, both views
iex_1250_signoff            0         6,882  grade's sign-off run
iex_signoff                 0         5,881  release 1.1's sign-off run
iex_rev1_signoff            0        12,010  revision 1's sign-off run, after a wait for a slot
iex_1250_checks             2             4  grade's own checks, stopped without the kit
iex_checks                  2             3  release 1.1's own checks, stopped without the kit
iex_1250 checks, aa08878    0                grade's own checks, run afterwards
iex checks, aa08878         0                release 1.1's own checks, run afterwards
iex_rev1 checks, aa08878    0                revision 1's own checks, run afterwards
==========================  =====  ========  ================================================

``make signoff`` itself ended with ``signoff: exit 2 after 15044 s``. The three runs of aa08878's checks ran side by
side with the sign-off of revision 1, and the abstract comparison printed ``outline, pins and supply shapes equal``
(186.246 by 125.82 um, 1,109 pins, 34 supply shapes).

What was not run
----------------

The first run's ``make signoff`` ended with exit 2, and its own checks ran afterwards from aa08878; the second run
passed as one command. DRC beyond each sign-off draw of 50 windows was not run on the release 2.1 layouts. The
second run's commit was not run by CI on this machine before this record; a clean clone of aa08878 passed CI here
in 4,062 s beside the first run's last sign-off.

Release 2.0
===========

Release 2.0 is the speed grade iex_1250, revision 1 at 800 ps (``grade.rst``). Its release run signs off three
names: ``iex`` (release 1.1's layout), ``iex_rev1`` (release 1.2) and ``iex_1250``.

Run of commit d408833
---------------------

``make signoff`` ran once on a clean checkout of d408833 with an empty ``build/`` and an empty home folder, as one
command. It built release 1.1's layout and revision 1's ECO at four threads in one chain, and the grade's layout at
eight threads in a second chain beside it. Each sign-off run started once its layout's views were complete, at four
threads, holding one of two slots, so that at most two ran at once. The grade's run took the first slot, the
``iex`` run the second, and the ``iex_rev1`` run waited for the grade's run to end. Each chain then ran its layouts'
own checks, and last the grade's abstract was compared with release 1.2's. The steps and their times, from
``build/release``:

==================  =====  ========  ===============================================
Step                Exit   Time (s)  Content
==================  =====  ========  ===============================================
iex_1250_layout     0         1,686  grade's flow to views, eight threads
iex_layouts         0         2,552  release 1.1's flow, revision 1's ECO, both views
iex_1250_signoff    0         4,711  grade's sign-off run
iex_signoff         0         4,691  release 1.1's sign-off run
iex_rev1_signoff    0         8,254  revision 1's sign-off run, after a wait for a slot
iex_1250_checks     0         1,202  grade's own checks
iex_checks          0           832  release 1.1's own checks
iex_rev1_checks     0         1,271  revision 1's own checks
==================  =====  ========  ===============================================

The whole run took 12,910 s (3 h 35 min) and ended with exit 0. Each sign-off run ended with::

    SIGNOFF PASS iex_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iex: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iex_rev1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The final DEF of release 1.1's layout has sha256 ``198aff52...7a67153``, and revision 1's ``d275f283...c45549``, as in the release 1.2 run. The
grade's final DEF has sha256 ``fa92d539bb110250...``, the grade run's (``grade.rst``), and its GDS differs from that run's
only in 2,064 bytes of date records (KLayout's layout comparison found the content equal, a one-off check that the
repository does not keep). ``runs/signoff.csv`` was written by the
three runs' ``--record`` and holds all three names. The grade's abstract comparison printed ``outline, pins and
supply shapes equal`` (186.246 by 125.82 um, 1,109 pins, 34 supply shapes). Every own check passed on each of the
three layouts.

Worst slack of the grade in each mode and corner, from the ``iex_1250`` run's ``slack`` check, in ps:

=====  ======  ==========  ========
Mode   Corner  Setup       Hold
=====  ======  ==========  ========
func   SS      +9.4        +31.4
func   TT      +119.4      +18.0
func   FF      +172.0      +7.6
shift  SS      +1,907.3    +31.4
shift  TT      +2,009.4    +18.0
shift  FF      +2,062.0    +7.6
=====  ======  ==========  ========

Standard-cell power of the grade is 26.53 mW (goal at most 28.0) and 96.60 mW with the macros, the IR drop 1.12% on
VDD and 1.36% on VSS, and DRC found no violation in its 50 windows (74,841 stock markers). Power and SLVT by class
are in ``grade.rst``.

Memory. The grade's and release 1.1's sign-off runs together, with DRC draws of the working build beside them, took
the machine to 45.7 of its 47 GB at 17:34 UTC, so the slots stay at two.

What was not run
----------------

* DRC beyond the sign-off draw on the grade's GDS ran in the working build on the same layout (``grade.rst``), not
  in the release run.
* No CI run with the grade's steps had ended before this record.

Release 1.2
===========

Release 1.2 is revision 1, an ECO on release 1.1's layout (``eco.rst``). Its release run signs off two names: ``iex``,
release 1.1 rebuilt from the same sources, and ``iex_rev1``, the revision 1 layout that the ECO makes from it.

Run of commit b031fae
---------------------

``make signoff`` started on a clean checkout of b031fae with an empty ``build/`` at four threads. It synthesized the
RTL, built the layout to the GDS and the views, patched and synthesized revision 1, made the ECO and revision 1's
GDS and views, and began the ``iex`` sign-off run. The final DEF of release 1.1's layout has sha256
``198aff52...7a67153``, release 1.1's byte for byte. The revision 1 DEF (sha256 ``d275f283...``) equals that of the
trial build in ``eco.rst``. The ``iex`` run was slower than release 1.1's, so that the rest of ``make signoff`` would
not have ended within the session. Beside the ``iex`` run we therefore started the ``iex_rev1`` run, the command that
``make signoff`` runs next, with ``--record``, on the same build, stopped ``make`` without stopping the ``iex`` run,
and ran the remaining targets of ``make signoff`` in one call on that build: ``make check-layout checks check-views
rev1-check-layout rev1-checks rev1-check-views``. Nothing was rebuilt by that call.

The ``iex`` run ended with::

    SIGNOFF PASS iex: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the ``iex_rev1`` run with::

    SIGNOFF PASS iex_rev1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` was written by both runs' ``--record`` and holds both names. The project's checks of that call
ended with ``exit 0 after 40 minutes``.

Worst slack of revision 1 in each mode and corner, from the ``iex_rev1`` run's ``slack`` check, beside release 1.1's::

    =====  ======  ==================  ==================
    Mode   Corner  Setup (ps)          Hold (ps)
                   1.1      rev 1      1.1      rev 1
    =====  ======  ==================  ==================
    func   SS          +7.4     +12.3     +27.1     +27.2
    func   TT        +141.9    +140.8     +16.4     +16.4
    func   FF        +201.1    +200.7      +7.7      +7.7
    shift  SS      +1,915.7  +1,919.7     +27.1     +27.2
    shift  TT      +2,013.7  +2,016.0     +16.4     +16.4
    shift  FF      +2,068.2  +2,069.8      +7.7      +7.7
    =====  ======  ==================  ==================

The worst setup of revision 1 at SS runs g_lane[4].u_lane.ex1_carry[2]/QN to g_lane[4].u_lane.ex2_result[0]/D, and the worst hold at FF u_regfile.g_entry[55].value[22]/QN to u_regfile.g_entry[56].value[22]/SI.

Standard-cell power of the workload at TT by class (``scripts/power/classes.py`` on each run's
``power/instances.tsv``), in mW:

==========================  =========  =========  ========  ========
Class                       Cells 1.1  Cells r1   mW 1.1    mW r1
==========================  =========  =========  ========  ========
registers                   9,402      9,402      7.739     7.737   
logic from synthesis        60,991     58,208     6.725     6.675   
setup-repair buffers        10,582     10,485     5.137     5.123   
slew-repair buffers         49         49         0.027     0.027   
clock tree buffers          918        918        4.028     4.031   
hold buffers                4,010      4,010      0.896     0.896   
port buffers                1,104      1,104      0.431     0.431   
scan enable tree            555        555        0.002     0.002   
clock gates                 142        142        0.168     0.168   
revision 1 cones            0          3,243      0.000     0.035   
standard cells              87,753     88,116     25.153    25.123  
==========================  =========  =========  ========  ========

The project's checks of that call, on the revision 1 layout (those on release 1.1's layout gave release 1.1's
figures):

==============================  ===================================================================================
Project check                   Result on revision 1
==============================  ===================================================================================
utilization                     56.21% of the core at the floorplan, which the ECO leaves as it is
SLVT share                      1.51% (1,331 of 88,116 cells), against 35%
slice bands                     6,464 datapath flops in 64 bands of five rows, no bit absent
floorplan and scan              chains of 576 and 577 flops and one of 175, ``scan_en`` to 9,544 enables under 556
                                buffers in six levels
equivalence                     the final netlist equal to the patched RTL, with ``scan_en`` at 0
scan shift                      17 chains traced and shifted, 577 bits checked at each ``scan_out``
four-state reset                no unknown control output after each reset, patched RTL and its netlist
clock, ``func`` and ``shift``   ``clk`` insertion 320.8 ps at SS and 197.1 ps at FF, skew 33.7 and 24.3 ps, port
                                registers within 21.3 and 11.7 ps of the mean, ``pclk`` 156.7 and 88.1 ps
views                           LEF, GDS, netlist with parasitics in both modes at SS and FF, and Liberty at SS and
                                FF read back; SS model's minimum period 844.7 ps, read-back setup at SS +12.3 ps
                                (``doc/integration.rst``)
abstract against release 1.1    ``scripts/views/compare_lef.py``: outline 186.246 by 125.82 um, 1,109 pins and 34
                                supply shapes, all equal
==============================  ===================================================================================

The abstracts were compared in the working build, whose two DEFs equal the release run's. The release run left out
further ``--seed`` DRC draws on the revision 1 layout, the slice script (``make check-views-slices``) and the
views' bad inputs, which had run, 26 of 26, in the working build on release 1.1's views of the same scripts. We ran
all three afterwards on the release build (below). A clean CI run of the order that followed (bc8481b) passed here
in 3,228 s (``ci.rst``).

Later checks of the release build
---------------------------------

After the release run we ran on its build the checks that it had left out. Each sign-off run had its own ``--out``.

* The slice script (``make check-views-slices``) placed the 6,464 datapath flops on the floorplan in 64 bands of
  5 rows and passed the slice check.
* The views' bad inputs (``make check-views-cases``) ran on the release views of both layouts, 26 passed and 0
  failed on each.
* Further sign-off DRC draws of revision 1's GDS (``signoff run signoff/iex_rev1.toml --only drc --seed N``) at
  three threads. Seeds 1 to 4 ran in full. We then probed seeds 5 to 14 for windows over the ECO's new cells that
  no draw had reached. A probe started the draw, placed its 50 windows once their clips were written, and was
  stopped unless one held such a window. Seeds 5, 6, 7, 8, 10, 11 and 14 ran to the end, and 9, 12 and 13 were
  stopped.

Every draw passed with 0 violations and markers only in the stock rules:

=========  ======  =======
Draw       Result  Markers
=========  ======  =======
release    pass     75,728
seed 1     pass     79,674
seed 2     pass     77,753
seed 3     pass     77,686
seed 4     pass     79,335
seed 5     pass     78,396
seed 6     pass     80,597
seed 7     pass     78,085
seed 8     pass     77,703
seed 10    pass     78,021
seed 11    pass     77,974
seed 14    pass     77,701
=========  ======  =======

The twelve draws reached 212 of the 247 windows (``scripts/drc/windows.py``). The new cells of the ECO lie in 25
windows along the south edge, and the drawn ones hold 3,242 of the 3,243. The one left out is in window (4,0). The
35 windows never drawn lie mainly in the three northern rows, over the macro row.

Release 1.1
===========

Release 1.1 lowers the standard-cell power of the workload run below the specification's new goal of 25.3 mW
(``power.rst``), with the outline, pins and supply straps of release 1.0.

First run, commit d2b10c3
-------------------------

The flow, the views and the first 18 checks passed, ``power`` among them with ``logic_power_mw`` at 24.855 mW. We
stopped the run when the comparison of its abstract with release 1.0's (``scripts/views/compare_lef.py``) found a
die of 185.976 x 125.550 um against 186.246 x 125.820 um, and 990 pins and both supplies moved. The floorplan sized
the core from the netlist, whose area the new clock gates had changed. Commit a56efc9 fixes release 1.0's core of
3,369 sites by 450 rows in the flow's settings. Its floorplan has release 1.0's pins, supply nets, rows and macro
places, equal line for line in the DEF.

Second run, commit a56efc9
--------------------------

The abstract now equals release 1.0's in outline, pins and supply shapes. The flow and 21 checks passed, but the
workload took 25.543 mW of standard-cell power, so ``goals`` would have failed. In the ECO the RVT swaps had left one
path 0.136 ps short by the flow's timing, and the tool took the power recovery back whole (``power.rst``, Registers
and logic). We stopped the run. Commit 6309cc8 recovers again behind the swaps, where the recovery holds.

Third run, commit 6309cc8
-------------------------

``make signoff`` ran in 54 minutes (3,258 s) at four threads. The sign-off command ended with::

    SIGNOFF PASS iex: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with ``goals`` at 5 of 5 items, ``logic_power_mw`` among them, and every project check passed. Its figures are in
``runs/signoff.csv``, written by ``--record``. The final DEF is byte for byte that of the layout on which the ECO
was judged (``power.rst``). A second ``make signoff`` of the same commit from an empty ``build/``, on the same machine
beside a CI run, took 125 minutes and wrote the same ``runs/signoff.csv``; the figures below are from it.

The layout has 87,753 placed cells (12,649.6 um2 of cells), 1,035,125 um of signal wire and no router violation.
The workload draws 92.98 mW at TT, of which the ten macros take 67.83 mW and the standard cells 25.15 mW, against
the goal of 25.3 mW.

Worst slack in each mode and corner, from the command's ``slack`` check::

    =====  ======  ==========  =========
    Mode   Corner  Setup (ps)  Hold (ps)
    =====  ======  ==========  =========
    func   SS            +7.4      +27.1
    func   TT          +141.9      +16.4
    func   FF          +201.1       +7.7
    shift  SS        +1,915.7      +27.1
    shift  TT        +2,013.7      +16.4
    shift  FF        +2,068.2       +7.7
    =====  ======  ==========  =========

The worst setup at SS is now register to register, from ``u_counters.issue_event[4]`` to
``u_counters.g_counter[12].value[47]``, and at TT and FF it stays the path from ``load_valid[0]`` to the load port's
clock gate. The worst holds are scan links in the register file, ``g_entry[55]`` to ``g_entry[54]`` at SS and TT and
``g_entry[55]`` to ``g_entry[56]`` at FF. The static IR drop is 1.081% (7.57 mV) on VDD at lane 0's ``u_ram_low``
and 1.321% (9.25 mV) on VSS at lane 1's ``u_ram_low``. The ``drc`` check passed on its 50 windows with 73,017
markers in the 14 rules that stock blocks break; we drew no further seeds on this layout.

==============================  ===================================================================================
Project check                   Result
==============================  ===================================================================================
utilization                     56.21% of the core at the floorplan (72,839 cells, 11,404.1 um2, and the macros)
SLVT share                      1.23% (1,081 of 87,753 cells), against 35%
slice bands                     6,464 datapath flops in 64 bands of five rows, no bit absent
floorplan and scan              outline 1.497 to 1, 10 macros, 1,107 ports, chains of 576 and 577 flops and one of
                                175, ``scan_en`` to 9,544 enables under 556 buffers in six levels
equivalence                     the final netlist equal to the RTL, with ``scan_en`` at 0
scan shift                      17 chains traced and shifted, 577 bits checked at each ``scan_out``
four-state reset                no unknown control output after each reset, RTL and final netlist
clock, ``func`` and ``shift``   ``clk`` insertion 316.8 ps at SS and 193.4 ps at FF, skew 33.5 and 23.7 ps, port
                                registers within 21.7 and 11.4 ps of the mean, ``pclk`` 144.6 and 81.6 ps
views                           LEF, GDS, netlist with parasitics in both modes at SS and FF, and Liberty at SS and
                                FF read back, worst slack +0.8 ps setup and +1.7 ps hold (``doc/integration.rst``)
abstract against release 1.0    ``scripts/views/compare_lef.py``: outline 186.246 by 125.82 um, 1,109 pins and 34
                                supply shapes, all equal
==============================  ===================================================================================

Not checked in release 1.1: further ``--seed`` DRC draws on the new layout (four were drawn and passed, but their
records were lost with the machine's cache and are not counted here), the slice script and the views' bad inputs
on the release build, and the goal's margin of 0.15 mW against a spread of about 0.3 mW between layouts of one flow.

Release 1.0
===========

First run, commit 6578e62
-------------------------

The layout was that of the committed grid (``ir.rst``) with buffers on the 34 scan ports. After 65 minutes, 17 checks
had passed and one had failed::

    FAIL  electrical   7 of 13 items passed, 1865 s
            fail slew/func/SS: 3 pins over; worst scan_enable_tree_1_1/A 0.3661 ns (at most 0.32),
                 scan_enable_tree_1_4/A 0.3576 ns (at most 0.32)
            fail slew/shift/SS: 3 pins over; worst scan_enable_tree_1_1/A 0.3661 ns (at most 0.32), ...

and the same two pins at TT and FF. The flow's own ECO report had listed both pins (331 and 321 ps against 320)
without failing the stage. Both are inputs of the scan enable tree's second level. The tree had two buffers at its
top, each driving 13 second-level buffers spread over half of the core, on the lower layers, where even the BUFx12f
that the ECO gives those buffers leaves a slew of over 0.32 ns. The evaluation layouts of ``ir.rst`` passed the same
check with the same tree, so the margin was small and a change of placement was enough to lose it.

The tree is now built with at most 4 loads a buffer above the level over the leaves, up to a single root buffer on
the ``scan_en`` port (``flow/scan_stitch.tcl``, commit 7af4bc8). It has 555 buffers in five levels instead of 546
in three, and the port drives one buffer. We stopped the first run there, since its layout would not be the
release's.

Second run, commit b0bb1e6
--------------------------

The sign-off command ended with ``SIGNOFF PASS iex``, every check passed or had nothing to judge, in 92 minutes
with the flow. The project's floorplan check then failed::

    g_lane\[0\].u_lane.ex1_shift_operand\[36\]$_DFF_P_ is in no chain
    and 535 more scan flops in no chain
    FAIL floorplan: 7 violations

The repair after global routing had put a CKINVDCx20 and an INVx1 between ``u_load.g_port[0].data_q[35]`` and
``data_q[36]`` of chain 9. The check followed only cells whose names begin with BUF, INV or HB, so it lost chain 9
there. The scan shift trace had the same gap. Both now follow clock inverters as inverters (commit 7cca06d), and on
this layout the floorplan check passes with every chain whole. The rest of ``make signoff`` did not run, so we ran
it on the same build with the corrected scripts, and then made the third run.

Third run, commit 7cca06d
-------------------------

The checkout of the third run lay outside the project's folder tree, so the ``lock`` check had no locked limits to
compare and gave N/A. A clean CI run of the same commit, started beside it, stopped after 92 s::

    [ERROR ORD-0007] .../results/asap7/iex/base/1_synth.odb does not exist.

CI runs the function checks and the layout side by side under ``make -j 2``, and the stock flow's make inherited
the parallel jobs, so it started the floorplan beside the step that writes the synthesized database. The stock
flow's make now runs with ``-j 1`` (commit b48b7b0), and each CI part runs its own stages serially (commit
4797edf). Neither change alters a command of the flow. We stopped the third run 11 minutes in, during the
sign-off command.

Fourth run, commit 4797edf
--------------------------

``make signoff`` ran in 48 minutes (2,866 s) at four threads, with a clean CI run of the same commit beside it for
the first 25 minutes. The sign-off command ended after 36 minutes with ``SIGNOFF PASS iex`` (28 passed, the lock
compared), and every project check after it passed. Setup and hold slack, cell area, wire length, power, the IR
figures and the DRC markers of its draw equal the second run's, so the flow rebuilt the same layout.

After it, the bench got a test of review case C4 (commit 3386416), and the ECO stage now fails on any slew,
capacitance or fanout miss that its repair leaves (commit 9c28270), since in the first run only the sign-off command
had stopped on one. The ECO stage reports ``slew, capacitance and fanout misses: 0 0 0`` on the release layout, and
the same lines failed with 150,693 slew misses when a session on that layout tightened the slew limit to 100 ps.

Fifth run, commit 9c28270
-------------------------

``make signoff`` ran in 49 minutes (2,940 s) at four threads, with five sign-off DRC draws of two threads each
beside it. The flow built the layout and the views, the ECO stage reported no electrical miss, and the sign-off
command ended with::

    SIGNOFF PASS iex: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``, written by ``--record``. The final DEF is the fourth run's byte for byte,
and the GDS holds the same layout (KLayout's layout comparison), so the figures below hold for both runs. The
report's summary, by the time each check ended::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 32 s
    PASS  design       14 of 14 items passed, 38 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  grid         7 of 7 items passed, 50 s
    PASS  structure    6 of 6 items passed, 51 s
    PASS  crossings    7 of 7 items passed, 172 s
    PASS  lvs          7 of 7 items passed, 229 s
    PASS  equiv        6 of 6 items passed, 390 s
    PASS  rtl          6 of 6 items passed, 709 s
    PASS  bench        15 of 15 items passed, 730 s
    PASS  macros       7 of 7 items passed, 730 s
    PASS  coverage     3 of 3 items passed, 790 s
    PASS  electrical   13 of 13 items passed, 897 s
    PASS  parasitics   3 of 3 items passed, 902 s
    PASS  slack        36 of 36 items passed, 904 s
    PASS  corners      11 of 11 items passed, 904 s
    PASS  routing      6 of 6 items passed, 1711 s
    PASS  exceptions   3 of 3 items passed, 1839 s
    PASS  clocks       16 of 16 items passed, 1840 s
    PASS  constrained  19 of 19 items passed, 1840 s
    PASS  sdc          21 of 21 items passed, 1840 s
    PASS  gatesim      22 of 22 items passed, 2043 s
    PASS  drc          3 of 3 items passed, 2071 s
    PASS  mutants      2 of 2 items passed, 2113 s
    PASS  power        4 of 4 items passed, 2159 s
    PASS  ir           2 of 2 items passed, 2239 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared

The project's own checks then passed (Project checks below).

The layout has 88,997 placed cells (12,921.5 um2 of cells) at 63.4% of the core, 1,007,212 um of
signal wire and no router violation. The workload draws 96.0 mW at TT.

Timing
------

Worst slack in each mode and corner, from the command's ``slack`` check, with 5% OCV and the specification's
uncertainty (25 ps setup, 8 ps hold on ``clk``)::

    =====  ======  ==========  =========
    Mode   Corner  Setup (ps)  Hold (ps)
    =====  ======  ==========  =========
    func   SS           +28.3      +27.6
    func   TT          +131.4      +16.8
    func   FF          +188.1       +9.5
    shift  SS        +1,895.3      +27.6
    shift  TT        +1,998.5      +16.8
    shift  FF        +2,055.1       +9.5
    =====  ======  ==========  =========

The worst setup path is the same in both modes and at every corner, from ``load_valid[0]`` to the enable of
the load port's clock gate ``u_load.g_port[0].u_gate.u_icg``. The gate's clock arrives ahead of the mean arrival
from which the input budget counts. The worst holds are scan links, QN to SI, between lanes::

    SS  g_lane[3].u_lane.result_tag[1]         -> g_lane[4].u_lane.rr_operand2[60]/SI
    TT  g_lane[0].u_lane.result_data[34]       -> g_lane[4].u_lane.ex1_select_shift_left/SI
    FF  g_lane[1].u_payload.issue_src1_sel_q[2] -> g_lane[1].u_lane.rr_operand2[35]/SI

Shift mode has the same worst holds, since the scan links are timed in both modes.

IR drop
-------

The static drop with the workload's activity at TT, 6.8 mW on each payload macro (its Liberty's 4.8 mW and the 2.0 mW
that the limits add) and ideal sources on the M9 pin straps, before the grid change (``ir.rst``) and in the release.
The worst points are payload macros in both.

=====  =================================  =================================
Rail   First sign-off run (0e35c72)       Release
=====  =================================  =================================
VDD    3.862%, 27.0 mV, ``g_lane[2]``     1.082%, 7.6 mV, ``g_lane[0]``
VSS    2.963%, 20.7 mV, ``g_lane[2]``     1.322%, 9.3 mV, ``g_lane[1]``
=====  =================================  =================================

DRC draws
---------

The ``drc`` check runs the kit's deck on 50 of the die's 247 windows, a grid of 19 by 13 windows of about 9.8 by
9.7 um. Windows are given as (column, row) from the south-west corner, placed on the grid by
``scripts/drc/windows.py`` from the clips that each draw writes. The release run's own draw took these::

    (10,0) (2,1) (3,1) (5,1) (9,1) (15,1) (8,2) (12,2) (13,2) (1,3) (3,3) (5,3) (18,3) (1,4) (3,4) (4,4) (5,4)
    (8,4) (18,4) (1,5) (3,5) (4,5) (17,5) (3,6) (7,6) (9,6) (14,6) (15,6) (4,7) (8,7) (12,7) (18,7) (2,8) (6,8)
    (12,8) (17,8) (7,9) (8,9) (9,9) (14,9) (17,9) (0,10) (1,10) (3,10) (7,10) (4,11) (15,11) (1,12) (2,12) (7,12)

To reach the rest of the die, we ran the check again on the release layout's GDS with ``--seed`` 1 to 24, each to
its own ``--out`` at two or three threads, 11 to 16 minutes a draw. The same seeds 1 to 4 on the second run's GDS had
given the same marker counts. The draws grew slowly over the macro row, so we then probed seeds 25 to 99 (all but
28, which a probe skipped): a probe started the check, placed its 50 clips once they were written, about 100 s in,
and was stopped unless a clip held a window that no draw had reached. Seeds 29, 30, 33, 37, 38, 53 and 58 did, and ran to the end (seed 30 only because
the probe's list of undrawn windows was not updated in time).

=========  ======  =======  ===  =======  ============================================================
Draw       Result  Markers  New  Covered  New windows
=========  ======  =======  ===  =======  ============================================================
release    pass     72,161   50       50  all 50
seed 1     pass     75,780   40       90  40 windows
seed 2     pass     73,612   29      119  29 windows
seed 3     pass     72,566   22      141  22 windows
seed 4     pass     74,053   16      157  16 windows
seed 5     pass     74,906   14      171  14 windows
seed 6     pass     76,955    8      179  (7,1) (0,3) (9,4) (18,5) (11,6) (16,9) (13,10) (17,11)
seed 7     pass     72,556    8      187  (0,0) (8,0) (5,2) (17,2) (13,3) (10,6) (8,10) (4,12)
seed 8     pass     72,652   12      199  (2,0) (12,1) (14,1) (2,3) (9,3) (14,4) (5,5) (9,5) (16,6)
                                          (6,10) (3,11) (6,11)
seed 9     pass     77,049    1      200  (12,5)
seed 10    pass     73,851    7      207  (9,0) (13,0) (7,2) (12,4) (13,6) (13,11) (6,12)
seed 11    pass     72,996    4      211  (12,0) (7,3) (18,10) (5,12)
seed 12    pass     69,724    3      214  (12,6) (18,6) (13,12)
seed 13    pass     72,844    1      215  (16,8)
seed 14    pass     73,444    1      216  (8,12)
seed 15    pass     74,418    1      217  (16,3)
seed 16    pass     75,374    0      217  none
seed 17    pass     73,737    2      219  (0,2) (14,10)
seed 18    pass     73,634    3      222  (4,0) (5,0) (9,12)
seed 19    pass     74,919    2      224  (16,10) (17,10)
seed 20    pass     71,971    1      225  (15,12)
seed 21    pass     73,346    1      226  (17,4)
seed 22    pass     72,729    1      227  (15,10)
seed 23    pass     71,550    3      230  (18,0) (18,1) (12,10)
seed 24    pass     71,053    1      231  (17,0)
seed 29    pass     74,236    2      233  (0,7) (11,10)
seed 30    pass     75,199    0      233  none
seed 33    pass     72,248    3      236  (9,11) (11,12) (17,12)
seed 37    pass     73,233    1      237  (0,12)
seed 38    pass     71,505    1      238  (14,12)
seed 53    pass     69,808    1      239  (18,11)
seed 58    pass     72,213    1      240  (11,11)
=========  ======  =======  ===  =======  ============================================================

Every draw passed. None found a marker outside the rules that stock blocks break too, which the check counts but
does not judge. Across all 32 draws those were 15 rules: via enclosures ``V2.M3.AUX.2``, ``V4.M5.AUX.2``,
``V5.M6.AUX.2``, ``V6.M7.AUX.2`` and ``V7.M8.AUX.2``, line-end spacing ``M4.S.3``, ``M4.S.4``, ``M4.S.5`` and
``M5.S.5``, and ``M1.S.2``, ``LIG.S.4-5``, ``LIG.LISD.S.7``, ``V0.S.1``, ``GATE.S.1`` and ``GATE.ACTIVE.S.4`` inside
the cells. ``V7.M8.AUX.2`` doubled against the first sign-off run (30,105 against 14,724 on the release draw's 50
windows), because M8 has twice as many straps and so twice as many V7 arrays.

The draws cover 240 of the 247 windows. The seven that no draw reached, (10,11) (12,11) (14,11) (16,11) (10,12)
(16,12) and (18,12), all lie over the upper part of the macro row, where the macro grid is. The draw does not seem
to be even: an even draw of 50 would miss a given window in all 99 draws, the 74 probes included, with a chance of
about one in five billion. We therefore also ran the kit's deck, as the flow installs it, on the macro row alone.
KLayout clipped the second run's GDS, whose layout the release run rebuilt, to x 84 to 186.2 um and y 100 to 125.8
um and flattened it, and the deck ran on that clip with two threads in 11 minutes::

    klayout -b -r asap7.lydrc -rd in_gds=macro_row.gds -rd report_file=macro_row.lyrdb

Away from the clip's edges, where cut shapes make false markers, every marker lies in the stock rules above
(9,702 ``V7.M8.AUX.2``, 4,428 ``V5.M6.AUX.2``, 3,640 ``V6.M7.AUX.2``, 3,010 ``V4.M5.AUX.2`` and fewer in seven
others). This run stands beside the sign-off check and is not part of it.

Project checks
--------------

``make signoff`` runs these after the sign-off command, on the same layout. Figures are from the release run.

==============================  ===================================================================================
Check                           Result
==============================  ===================================================================================
utilization                     56.41% of the core at the floorplan (73,392 cells, 11,448.3 um2, and the macros)
SLVT share                      7.26% (6,463 of 88,997 cells), against 35%
slice bands                     6,464 datapath flops in 64 bands of five rows, no bit absent
floorplan and scan              outline 1.497 to 1, 10 macros, 1,107 pins on their edges, chains of 576 and 577
                                flops and one of 175, ``scan_en`` to 9,534 enables under 555 buffers in five levels
equivalence                     the final netlist equal to the RTL, with ``scan_en`` at 0
scan shift                      17 chains traced and shifted, 577 bits checked at each ``scan_out``
four-state reset                no unknown control output after each reset, RTL and final netlist
clock, ``func`` and ``shift``   ``clk`` insertion 319.0 ps at SS and 191.5 ps at FF, skew 28.2 and 16.8 ps, port
                                registers within 13.6 and 7.5 ps of the mean, ``pclk`` 133.3 and 80.8 ps
views                           LEF, GDS, netlist with parasitics in both modes at SS and FF, and Liberty at SS and
                                FF read back, worst slack +23.7 ps setup and +2.9 ps hold (``doc/integration.rst``)
slice script and view cases     ``make check-views-slices`` (6,464 flops placed in their bands) and
                                ``make check-views-cases`` (24 of 24 bad inputs failed as they should), 149 s
                                together on the release run's build after it, since ``make signoff`` runs neither
==============================  ===================================================================================

Not checked
-----------

* The sign-off DRC on the seven windows over the macro row that no draw reached. They had only the clip run of the
  kit's deck (DRC draws above).
* The payload macro is a black box in the GDS and has a typical-only timing view. Slack through it, its hold
  buffers, the workload power and the IR drop rest on that view and on 6.8 mW a macro (Liberty's 4.8 and the limits' 2.0), so they are estimates.
* The drop is static, with ideal supplies at the M9 pins. A top's grid adds its own.
* Mutant 94 of the counter handshake survives. The specification explains why no legal test reaches it.
* ``make signoff`` records its figures with ``--record``, so its ``record`` check compares nothing. CI's partial runs
  compare with ``runs/signoff.csv``.
* The ECO stage's stop on electrical misses was seen to fail only in a session with a tightened slew limit, not in
  a flow run.
