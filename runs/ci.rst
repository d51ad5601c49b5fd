CI time
=======

CI builds release 1.1's layout from an empty build folder at four threads and checks it with the sign-off
command's function, early, slack, placement, macros, grid and routing checks, the project's layout checks and
the equivalence of the final netlist. Release 1.0's CI (db0ef3a) passed in 25 minutes with all of that in series.
Release 1.1's (ebea171) took 66 minutes, and the two-phase order of release 1.2 (359d17c) 52 minutes (3,112 s)
on the CI machine. We measured each part on this machine to find where the time went.

Where the time went
-------------------

We rebuilt release 1.0 (9c28270) from an empty build folder with ``make final NUM_CORES=4`` and timed its stages
against release 1.1's layout as the release 1.2 run of b031fae built it. The tools were the same for both. Times are
each stage's wall time from its log, in seconds:

=================================  ===========  ===========
Stage                              Release 1.0  Release 1.1
=================================  ===========  ===========
global placement                   61           213
placement repair                   69           102
clock tree with repair             117          335
global route with repair           59           207
detailed route                     111          104
ECO stage                          64           585
whole flow to the final DEF        641          1,711
=================================  ===========  ===========

Release 1.1's power work made the flow nearly three times as long. Placement and every repair price the power of
the workload's waves, and that tripled global placement (the placer's own line reads ``Took 196 seconds`` against
55) and the repairs after the clock tree (256 s against 97) and after global routing (162 s against 32). The ECO
stage grew from one to ten minutes. We timed each of its steps by a copy of ``flow/eco.tcl`` with a time stamp
after each command, run in a scratch checkout of bc8481b::

    PROBE set swapped ()                              105.8 s
    PROBE puts "Flops moved to RVT: [dict size $sw    515.8 s
    PROBE repair_timing -setup -setup_margin 0        561.4 s
    PROBE repair_timing -recover_power 100 -setup_    619.5 s

The swap of flops to RVT takes 410 s of the stage's 681 s. It reads each flop's slack after the swap before it, so
the timer updates once for each of the 7,096 flops that it swaps. The two power recoveries take another two
minutes.

The waves themselves cost little. The simulator wrote the workload's VCD 6 s after the floorplan ended, and the
layout hook that reads it took about 12 s of each session (the ECO stage's first probe lines). In ebea171's CI
every step after the flow also waited for the one before it. Timed one at a time on a build of release 1.1's
layout, those steps took 47 minutes: the sign-off layout run 1,667 s, the early check 973 s, the layout checks
146 s and the equivalence 46 s.

The sign-off parts take the same time on both layouts. We ran the routing, slack and early checks of release 1.0's
layout side by side at CI's thread counts and compared them with the same steps of the CI run below:

=========================  =======  ===========  ===========
Sign-off step              Threads  Release 1.0  Release 1.1
=========================  =======  ===========  ===========
routing                    4        1,272 s      1,277 s
slack                      6        979 s        1,004 s
early (placed layout)      4        1,173 s      1,204 s
=========================  =======  ===========  ===========

On today's tools, release 1.0's 11-minute flow followed by the early check and then by routing and slack side by
side would take about 51 minutes, so db0ef3a's 25-minute CI ran these steps far faster on the tools of its day. We
kept no log of that run and can't say which step changed. Two properties of the steps set their time now. The
routing check checks its eight strips one after another at four threads, whatever ``-j`` gives (a run at ``-j 8``
took 1,390 s, each strip's session again at four threads). Each timing session runs at one thread and spends most
of its time in two full timing updates. A probe in OpenROAD of one such session on the final layout read the SPEF
in 62 s and the constraints in 312 s, whose port budgets time the layout to find the tree's mean arrival, and the
first report took another 126 s. The layout tool does the same three steps in 4.6, 8.2 and 1.2 s.

CI order
--------

The flow and its scripts are release 1.1's, and the release rebuilds its database byte for byte, so the flow's
time stays. The ECO's flop swap could be batched, but it would then read other slacks and make another layout.
No check is left out. The order is in two phases. The function checks of ``iex`` and ``iex_rev1`` and the early
check run beside the flow. The routed layout's checks then run side by side, with the routing check in a sign-off
run of its own (bc8481b). Before, it shared a run with placement, macros and grid.

A clean clone of bc8481b ran ``.ci/run`` on this machine with an empty home folder and passed in 3,228 s. Each
step's line, in seconds:

==================  =======  =====  ===============================================
Step                Threads  Time   Phase
==================  =======  =====  ===============================================
function            4        374    first, beside the flow
function_rev1       3        448    first, beside the flow
place               4        472    first
early               4        1,204  first, from the placed layout on
final               4        1,476  first, after place
routing             4        1,277  second
slack               6        1,004  second
check_layout        4        172    second, then equivalence and layout in series
equivalence         4        58     second
layout              4        130    second
==================  =======  =====  ===============================================

The first phase ended at 1,948 s and the second took 1,280 s. The flow alone sets the first, and the routing
check the second, so CI on this machine can't end before about 50 minutes with every check in it. The same order
of parts took 52 minutes on the CI machine before the routing check had a run of its own.


The speed grade in CI
---------------------

From commit 8506964 on, CI also runs the speed grade iex_1250. Behind revision 1's function checks, in the same
chain of the first phase, come the grade's lock, design and bench checks at three threads, its synthesis, floorplan
and placement at eight threads, and then its clock tree and routing beside its early check at two threads. Its ECO
stage, views, sign-off run and own checks run in ``make signoff`` only. The parts, measured alone in the working
build while other runs shared the machine:

===================================  =======  ===========
Step                                 Threads  Time (s)
===================================  =======  ===========
function checks (lock, design,       3        128
bench)
synthesis to placement               8        about 450
clock tree, global and detailed      8        about 560
routing
early check                          2        1,692
===================================  =======  ===========

Revision 1's function run ends about 500 s into the first phase, so the grade's flow ends about 1,700 s in and its
early check about 2,800 s in, against 1,948 s for the ``iex`` flow. While they overlap, the first phase asks for about 20 threads, so the steps slow one another. The grade's early
check then sets the first phase, near 2,800 s, and we expect CI near 68 minutes on this machine and near 57 on the CI
machine, by the ratio of the last two runs there and here (2,712 against 3,228 s). The early check's 1,692 s were
measured while the release 2.0 run shared the machine. No CI run with the grade had ended when this record was
written, so these are estimates from the parts. The first measured CI runs with the grade, below, took
28 minutes on this machine.

Disk
----

The first CI run with the grade (1e57864) failed after 2,576 s on the CI machine. The ECO stage of ``iex`` could not
write its parasitics, and the grade's global routing stopped at the same time::

    [ERROR RCX-0171] cannot write .../build/iex/orfs/results/asap7/iex/base/5_eco.spef: No space left on device (os error 28)
    final: exit 2 after 742 s
    grade_route: exit 2 after 500 s

Every flow stage kept its sub-steps' databases in the flow's results folder and a copy of its own in the stage
folder, so each layout built to the ECO held about 4.6 GB, and the two layouts side by side twice that. We ran
``.ci/run`` on a clean clone of 1e57864 here with an empty home folder and sampled the disk every 20 s. It passed
in 28 min 58 s with a peak of 9.3 GB over the start. The largest files were the routed stages' databases (230 to
260 MB each, six of them in each layout), the DEF copies (150 to 160 MB) and the parasitics of the sign-off slack
run (three of 264 MB).

With ``PRUNE_FLOW = 1``, which ``make ci`` sets, each stage now deletes the flow's databases that no later stage
reads once it is saved: the sub-steps of floorplan, placement, clock tree and routing, the route guide, and the
stage before's output once the next stage has read it. Between the phases CI deletes the grade's flow folder and
the early checks' folders, whose verdicts are printed by then, and it prints the build's size after each phase
and the free disk at its start and end. The saved stage copies stay, since the stamps hash them, and a stage
that is run again takes its input from the saved copy of the stage before when the flow's copy is gone. We
checked that on the pruned build below: with the ECO stage's stamp deleted, ``make eco`` restored
``5_route.odb`` from ``build/iex/route`` and wrote the same DEF (198aff52...). A clean clone of 9f019c3, which
holds that restore, then passed CI in 28 min 25 s with a peak of 5.4 GB, and d152a3e in 25 min 37 s with 5.5 GB.

A clean clone of b4e231d, run the same way, passed in 28 min 5 s:

=============================  ============  ============
Figure                         1e57864       b4e231d
=============================  ============  ============
peak disk over the start       9.3 GB        5.2 GB
build after the first phase    not printed   3.4 GB
build at the end               not printed   5.3 GB
wall time                      28 min 58 s   28 min 5 s
setup SS, hold FF slack (ps)   +7.4, +7.7    +7.4, +7.7
=============================  ============  ============

The first phase now peaks at 4.1 GB, and the second adds the sign-off runs' own folders (1.9 GB, of which 0.8 GB
is the slack run's parasitics). Each step took the times below in the b4e231d run. This machine ran the same steps
two to three times faster than in the bc8481b run above (place 197 against 472 s, routing 475 against 1,277 s), so
these times depend on the host, and the CI machine's free disk is not known.

==================  =======  =====
Step                Threads  Time
==================  =======  =====
function            4        183
function_rev1       3        230
function_grade      3        20
place               4        197
grade_place         8        208
early               4        483
grade_route         8        250
final               4        647
grade_early         2        750
routing             4        475
slack               6        370
check_layout        4        74
equivalence         4        27
layout              4        58
==================  =======  =====

On the CI machine
-----------------

The CI machine reports only a pass and its time. Its last two runs, with the grade:

=========  ======  ==========
Commit     Result  Time (s)
=========  ======  ==========
3de5b17    pass    1,509
5314e8a    pass    3,909
=========  ======  ==========

Between the two commits the counter-access fix, with the 74 trials that it adds to ``+test=core_reset``, entered
revision 1's and the grade's function runs and the grade's flow, and the floorplan check gained its ratio test.
A clean clone of 8a73017, which runs the same CI as 5314e8a, passed ``.ci/run`` here with an empty home folder in
4,069 s, alone on the machine. Against b4e231d's 28-minute run, every step took two to three times as long,
including those whose inputs did not change for ``iex``:

==================  ===========  ===========
Step (s)            b4e231d      8a73017
==================  ===========  ===========
function_rev1       230          386
place               197          306
early               483          1,116
grade_route         250          588
grade_early         750          2,183
routing             475          1,140
slack               370          1,058
==================  ===========  ===========

The grade's early check sets the first phase and the routing check the second. Since the unchanged steps slowed as
much as the changed ones, we take the machine's speed, not the new trials, as the main cause, but we have not
shown it: no run of b4e231d was repeated today.

What stays open
---------------

* The specification's aim of 30 minutes was met on this machine (28 minutes for b4e231d) and on the CI machine for
  3de5b17 (25 minutes), but the CI machine's last run, of 5314e8a, took 65 minutes and 8a73017 took 68 minutes
  here.
* The CI machine's free disk is not known. CI prints it at its start and end.
* The time of release 1.0's CI parts on the tools of its day is not known, so the growth of the sign-off steps
  is measured only on today's tools.
