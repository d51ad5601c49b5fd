First sign-off run
==================

We ran the whole sign-off once, on the layout built from the RTL of 4194943 and the flow of 0e35c72, whose power
grid has M5 straps every 2.7 um instead of 5.4 um. The layout is otherwise that of the third routed run in
``route.rst``: 82,773 placed cells, 89,997 after the tree, repair and ECO, 62.9% utilization, no router
violations. The command ran with four cores and ``patience = 2``.

Results
-------

The run took 90 minutes and ended with ``SIGNOFF FAIL iex (not signed off): 26 passed; failed: ir,
electrical``. Its figures are in ``runs/signoff.csv``.

::

    PASS  placement    4 of 4 items passed, 76 s
    PASS  size         2 of 2 items passed, 91 s
    PASS  grid         7 of 7 items passed, 98 s
    PASS  design       14 of 14 items passed, 100 s
    PASS  structure    6 of 6 items passed, 108 s
    PASS  macros       7 of 7 items passed, 159 s
    PASS  crossings    7 of 7 items passed, 372 s
    PASS  lvs          7 of 7 items passed, 667 s
    PASS  equiv        6 of 6 items passed, 1530 s
    PASS  bench        14 of 14 items passed, 1644 s
    PASS  coverage     3 of 3 items passed, 1652 s
    PASS  parasitics   3 of 3 items passed, 1692 s
    FAIL  electrical   11 of 13 items passed, 1693 s
            fail slew/func/SS: 9 pins over; worst scan_enable_tree_1_11/A 0.3371 ns (at most 0.32)
            fail slew/shift/SS: 9 pins over; worst scan_enable_tree_1_11/A 0.3371 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 1695 s
    PASS  corners      11 of 11 items passed, 1698 s
    PASS  rtl          6 of 6 items passed, 2085 s
    PASS  power        4 of 4 items passed, 3556 s
    PASS  exceptions   3 of 3 items passed, 4260 s
    PASS  constrained  19 of 19 items passed, 4260 s
    PASS  clocks       16 of 16 items passed, 4260 s
    PASS  sdc          21 of 21 items passed, 4263 s
    FAIL  ir           1 of 2 items passed, 4443 s
            fail drop/VDD: 3.862 % (at most 3), 27 mV at g_lane[2].u_payload.u_ram_low.u_macro (138.726, 113.184)
            note: static, with ideal supplies: VDD over its 9 pin shapes on M9; VSS over its 9 pin shapes on M9
    PASS  routing      6 of 6 items passed, 4730 s
    PASS  gatesim      20 of 20 items passed, 4917 s
    PASS  drc          3 of 3 items passed, 5309 s
            note: the deck ran on 50 of the die's 247 windows; --seed draws others
            note: 60136 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 5386 s
    PASS  goals        3 of 3 items passed, 0 s

The worst paths at sign-off, from the command's timing reports::

    func SS  setup +39.4 ps  u_counters.forward_event[6] -> u_counters.g_counter[10].value[47]
    func SS  hold  +26.3 ps
    func FF  hold   +9.6 ps in the clk group, +8.4 ps over all groups (hold_slack_ns 0.00836)
    path delay group (crossings), worst +133.0 ps, u_apb.request_index_q[4] -> u_counters.hold_q[22]

Cause and fix
-------------

The nine slew misses are all at inputs of the scan enable tree's second level, driven across the core by the two
buffers of the level above. The stitch script builds that tree of BUFx4 and marks it so that repair leaves it, since
``scan_en`` is constant in the functional mode and repair would otherwise remove the buffers. The ECO stage
(``flow/eco.tcl``, commit 28a3b9e) now swaps every tree buffer that drives other tree buffers for BUFx12f of its
flavor. The rebuilt ECO kept setup (+21.3 ps at SS in the layout tool) and hold (+10.1 ps at FF) with no router
violations, and its own sign-off run is recorded below.

The power grid stays open. The layout tool's supply analysis read 4.65% on VDD before the M5 pitch was halved and
4.44% after, while the average drop fell from 1.95 to 1.56 mV, so the worst point is not set by the M5 pitch. The
command's analysis, with the workload's activity at TT and 6.8 mW on each macro (Liberty's 4.8 and the limits' 2.0), puts the worst point on VDD at a
payload macro, 27 mV (3.86%), while VSS passes. Each macro's M4 supply pins reach M9 through the macro grid's M5
straps and then the core's M6 to M8 pitches, which are no denser over the macro row than elsewhere, although the ten
macros draw about 29 mA there. The next step is a macro grid with its own dense M6 and M7 straps and via arrays.

=============================  =================  =================
Figure                         Before (0e35c72)   After ECO (28a3b9e)
=============================  =================  =================
slew misses at SS              9, worst 17 ps     none (sign-off)
setup WNS at SS (layout tool)  +21.3 ps           +21.3 ps
hold WNS at FF (layout tool)   +10.1 ps           +10.1 ps
router violations              0                  0
=============================  =================  =================

DRC
---

The deck ran on 50 of the die's 247 windows and passed. Its markers lie in twelve rules that stock ASAP7 blocks
break too, which the command does not judge. The classes with the most are via rules of the grid and of the signal
vias (``V5.M6.AUX.2``, ``V4.M5.AUX.2``, ``V7.M8.AUX.2``, ``V2.M3.AUX.2``, ``V6.M7.AUX.2``), M4 and M5 spacing
(``M4.S.5``, ``M5.S.5``) and rules inside the cells (``LIG.S.4-5``, ``GATE.S.1``).

ECO run
-------

The ECO layout of 28a3b9e, with the rest of the flow unchanged, then passed ``electrical`` (13 of 13 items),
``slack`` (36 of 36), ``placement``, ``grid`` and ``macros`` in a sign-off run of those checks, so the slew miss is
closed in the committed flow. Its ``ir`` was not rerun, and the ECO does not touch the grid.

Not judged: ``frozen``, ``antenna`` (ASAP7 has no antenna rules), ``rebuilt``, ``levels`` and ``faults`` (none
listed), and ``record``, whose figures this run wrote for the first time. On this layout the project's own checks
passed: scan shift through all 17 chains with no mismatch, four-state resets on the RTL and the synthesized netlist
with no unknown control output, clock insertion 325.8 / 192.3 ps, skew 38.7 / 22.8 ps and port-register spread
16.4 / 8.8 ps at SS / FF in both modes, and the utilization, SLVT, slice band and floorplan checks. A CI run from a
clean checkout of the same flow rebuilt the layout, passed ``sdc``, ``constrained`` and ``exceptions`` in the early
run on its placed layout, and proved its final netlist equal to the RTL.
