Counter access in a core reset
==============================

A counter access whose request reached the core while the core was in reset ended without PSLVERR, although the
requirements say that no port accepts a transfer while the logic behind it is in reset. This record gives the cause,
the fix in revision 1's sources, its test, and the new layouts of both delivered parts: the revision 1 ECO on
release 1.1's layout (iex_rev1, 1,175 MHz) and a new flow run of the speed grade (iex_1250, 1,250 MHz).

Cause
-----

The APB block decided PSLVERR once, in IDLE at the start of a counter access, from STATUS[16], the core reset
brought into ``pclk`` through a two-flop synchronizer. For two to three ``pclk`` cycles after the core entered
reset a counter access therefore started as if the core were running, and a core reset of a few ``clk`` cycles
need not show in STATUS[16] at all. The core side took the request whatever ``core_reset`` was. The reset then
overrode a preset, or the copy read the count at the reset, and the acknowledge carried no sign of either, so the
REQUEST state ended the access without error and a low-half read loaded the read register.

Fix
---

The fix is ``eco/rev1_counter_reset_rtl.patch``, applied after revision 1's patches. The hold register is one bit
wider, and its top bit, ``u_counters.hold_q[48]``, is loaded with ``core_reset`` whenever the core takes a request.
It is read behind the synchronized acknowledge like the rest of the hold word, which the constraints already bound
as a crossing (``u_counters.hold_q*``). When it is 1 the REQUEST state ends the access with PSLVERR, ``apb_prdata``
0 and the read register unchanged. The decision from STATUS[16] at the start stays. Release 1.1's RTL, the revision
1 patches, the locked bench and model, and the constraints are unchanged.

Test
----

``eco/rev1_counter_reset_bench.patch`` adds 74 trials on idle counter 14 to ``+test=core_reset``: low-half reads
and high-half writes whose access starts from 14 ``clk`` cycles before edge A2 of a long core reset to 16 after it
(62 trials), and two-cycle core resets placed so that the core takes the request from two edges before A2 to two
after E1 (12 trials). The bench decides each expected outcome from its own record of the ``clk``, ``pclk`` and
``rst_n`` edges: the request leaves at the ``pclk`` edge that ends cycle 4, the core takes it at the third ``clk``
edge after that, and the reset acts at edges A2 to E1. After each trial it checks the count and the read register.
The trials share the ``core_reset`` run because the sign-off command takes at most twelve runs, and
``+test=counter_reset`` runs them alone. The counter loop that ``core_reset`` already had now takes its expected
outcome from the same timeline.

=================================  ====================  ====================
Run, trials failing                Before the fix        With the fix
=================================  ====================  ====================
new trials, ``clk`` 0.851 ns       37 of 74              0
new trials, ``clk`` 0.8 ns         38 of 74              0
counter loop of ``core_reset``     4 of 22               0
=================================  ====================  ====================

Before the fix exactly the trials whose request the core takes in reset failed. Three deliberately broken copies
failed too: a refused read that still loads the read register, a preset given priority over the core reset, and a
sweep that never reaches the core in reset. The function sign-off of ``iex_rev1`` and ``iex_1250`` (design, bench,
coverage, mutants at three threads) passed with every run ending ``BENCH PASS``, lines 502 of 502, branches 122 of
123 (the ARM state's wait, as before), and mutants 30 of 30 and 19 of 20 in control logic. The survivor, 96 in this
draw, is the inverted state match of the read register's upper bits that the specification describes.

Revision 1 ECO
--------------

The patched RTL synthesized with release 1.1's settings changes the next state of 866 registers: the 816 counter
bits and, for the fix, all 32 read data bits, ``pslverr_q``, the 16 read register bits and the new hold bit.
``scripts/eco/cone_patch.py`` now takes an end point that the old netlist lacks as a new register. It gives it the
clock net of the nearest bit of its bus, ``u_counters.hold_q[47]``, and maps registers whose synthesis suffix changed
with their reset kind to their layout names. The cones hold 3,407 cells, and the new register makes 3,408, the
bound of the configuration's ``cells_added`` goal. ``flow/eco_rev1.tcl`` creates the register as the layout's scan
flop, an SDFHx1 at (112.752, 14.580) um on ``clknet_leaf_75_clk``, after ``hold_q[47]`` in chain 1, which grows
from 577 to 578 flops.

The first run ended at -8.8 ps of setup at SS in the flow's extraction, with 27 slew misses of up to 118 ps and 7
repair buffers beyond the cones. New decode gates on the ``paddr_q[2]`` and ``paddr_q[3]`` nets had gone 80 um from
their drivers, which repair may not touch, one register-file net routed again near the new cells went over the slew
limit, and the drivers of the wide counter nets sat at one end of their loads. The ECO now places the driver of a
new net with over 24 loads amid its loads, keeps new cells within 5 um of the start nets that they load, lets the
9,743 start nets with less than 20 ps of setup slack or near the slew limit keep their wires, and adds no buffer in
setup repair. The second run had no electrical miss::

    patch: 3408 cells added, 866 register inputs moved to new cones
    sweep: 3002 cells without loads removed
    drivers of over 12 loads or wide nets upsized: 244
    cells added 3408, removed 3002, resized 0, moved 0
    new register u_counters.hold_q[48]$_DFFE_PP_: SDFHx1_ASAP7_75t_R at (112.752, 14.580) um, clock net
      clknet_leaf_75_clk from clk, chain 1, flop 407 of 578, after u_counters.hold_q[47]$_DFFE_PP_
    router violations: 0
    slew, capacitance and fanout misses: 0 0 0

The new cells went to the counter rows at the south-east and the APB block at the south-west (red, drawn by
``make rev1-picture``):

.. image:: iex_rev1_cells.png
   :alt: Die outline with the payload macros at the north-east and the new cells in red along the south edge

Sign-off's frozen check then failed only on the clock tree, ``1 changes: u_counters.hold_q[48]$_DFFE_PP_
(added)``, the new sink. The 3,002 removed cells all lie in release 1.1's cones of the changed registers, 2,898 synthesized gates
and 104 repair buffers. ``scripts/eco/frozen_except.py`` now lists the ECO's new registers in the except list
beside the removed cells, with the reason in the file, and the check passed: 3,408 cells added, 3,002 removed, none
moved or resized, the clock tree's buffers and places unchanged. The equivalence check proved 9,408 of 9,408
registers against the patched RTL's netlist.

Speed grade
-----------

The grade is a full flow of revision 1's patched sources at 800 ps with release 2.0's settings, so the fix needed
only a new run. Synthesis gave 71,415 cells and 11,545.7 um2 (release 2.0: 70,820 and 11,501.0). The run was made on
the working tree with the fix's RTL, before the bench patch of d977865, and the release run rebuilt the same final
DEF (sha256 ``ad557e986bdd9418...``). In the flow's own timing at SS, beside release 2.0's grade run:

=================================  ================  ================
Stage                              Release 2.0       This run
=================================  ================  ================
placement, WNS                     +30.0             +24.5
clock tree, WNS                    +17.1             +29.6
global and detailed route, WNS     +14.6             +20.3
ECO stage, WNS (flow extraction)   -9.6              -0.1
sign-off setup at SS               +9.4              +9.2
sign-off hold at FF                +7.6              +7.4
power on the workload, total       96.60 mW          96.71 mW
=================================  ================  ================

The sign-off figures of this table come from ``--only slack,electrical,power`` on that layout, which passed.

Release run
-----------

``make signoff`` on a clean checkout of 93d4405 rebuilt both layouts byte for byte and signed them off
(``release.rst``): ``SIGNOFF PASS iex_rev1: 29 passed`` with setup at SS +12.5 ps, hold at FF +7.0 ps and 25.13 mW
of standard-cell power, and ``SIGNOFF PASS iex_1250: 28 passed`` with +9.2 ps, +7.4 ps and 26.61 mW. The project's
own checks passed on both from commit aa08878, after the release run's own checks had stopped for want of the kit's
path in an empty environment.

What was not checked
--------------------

The bench's tolerance of 0.05 ns around a boundary, where it accepts either outcome, was never reached by a trial,
so that path rests on reasoning. The new trials use idle counter 14 without traffic, and the cycle counter is not
accessed against a core reset. At 0.8 ns the general APB check does not test the cycle in which a crossing access
ends. The kept check of ``core_reset``'s counter loop, that a read returns the old count or 0, is looser than the
new rule allows. The ECO adds exactly the 3,408 cells that the goal allows, so one more repair buffer in a later
run would fail it. The except list serves the whole frozen check, so the new register is excused from every frozen
item, not only the clock tree. The ECO can splice a new register into a chain only where the neighbour's next chain
element sits directly on its output net, and stops otherwise. The simulator ignores ``+seed``, so ``+test=random +seed=7`` repeats ``+test=random``. Both
layouts come from one seed each.
