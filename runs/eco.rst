Revision 1 ECO
==============

Revision 1 makes the 17 event counters saturate at 2^48-1 and puts the revision, 1, in CONFIG[11:8]. It is made as
an ECO on release 1.1's routed database, so release 1.1's RTL, constraints and scripts stay as they are and
``make`` still rebuilds that database. The final DEF that ``make`` rebuilds from this checkout is release 1.1's byte
for byte: a clean checkout of 6309cc8 and this checkout, both built at four threads, gave the same file, sha256
``198aff529c5dcfb0eec8e3e11f356f982493d351b5b2c6665fd2d54b17a67153``.

The patch
---------

The RTL, model and bench changes are the patches ``eco/rev1_rtl.patch``, ``eco/rev1_model.patch`` and
``eco/rev1_bench.patch``, which ``make rev1-sources`` applies to a copy in ``build/iex/rev1/src``. In the RTL each
counter forms the 49-bit sum of its count and increment, and the carry out selects all ones. The APB block's
CONFIG value gains the revision field.

Synthesis of the patched RTL with release 1.1's script and settings gave 71,415 cells against 69,926. It also
restructured logic far from the change, so that a comparison of the two netlists' cones found 7,560 registers
whose gates differ. The end points of the patch are therefore the registers that the patch assigns: the 816
counter bits and ``u_apb.prdata_q[8]``, the only CONFIG bit that is set. The sign-off ``equiv`` check proves every
other register of the layout against the new netlist.

``scripts/eco/cone_patch.py`` takes each end point's fan-in cone from the new netlist, cut at registers, clock
gates, macros, ports and tie cells. The cones hold 3,243 cells, which is the bound of the configuration's goal on
``cells_added``::

    changed end points: 817
          1  u_apb.prdata_q[*]$_DFFE_PP_
        816  u_counters.g_counter[*].value[*]$_SDFF_PP0_
    cells of the new cones: 3243
       1054  INV
        352  OR2
        297  OA332
        237  AO332
        176  OR3

The ECO
-------

``flow/eco_rev1.tcl`` runs on release 1.1's final database. It extracts the routed layout, removes the fill, adds
the patch's cells and nets, connects them to the layout's register outputs by name, moves each changed register's
data input onto its new cone, and removes the gates left without loads: 2,880 cells, the old cones and the repair
buffers on them. The new cells start at the mean place of the registers of their cone and are spread by the global
placer in incremental mode, then legalized, with every start cell locked. The wires of the nets whose pins changed,
and of every signal net with a pin within 5 um of a new cell, are removed, and incremental global and detailed
routing route them again. Repair then works on the new cells alone, with start cells and start nets left as they
are. Start fill comes back under its own name wherever no new cell took its sites, and new fill closes the gaps.

The new cells went to the counter rows at the south-east, where the old cones were, and the few cells of
CONFIG's read data to the APB block at the south-west (red, drawn by ``make rev1-picture``):

.. image:: iex_rev1_cells.png
   :alt: Die outline with the payload macros at the north-east and the new cells in red along the south edge

What failed first
-----------------

Four runs did not route or did not meet the goals, each for a cause that we could see.

1. The new cells first started at the mean place of every cell on their nets. A register output also feeds the
   hold multiplexer and the next scan flop, which pulled the cones 100 um west of the counters, and new cells
   still at the origin were counted as placed peers. Global routing left 418,732 tracks of overflow, and detailed
   routing 611,051 violations. The seeds then took only the cone's registers and the new cells already placed.
2. With the cones at the counters, the detailed placer alone dropped each cell into the nearest gap of the full
   counter rows (1,575 cells moved over 12 rows). Global routing left 25,818 tracks of overflow around
   (141.4, 5.7) um, and detailed routing fell only from 69,697 to 44,475 violations in six passes. Routing the
   nets near the new cells again as well left 21,524 violations, and the router gave up.
3. Spreading the new cells with the global placer, at a density of 0.7 and a site of padding on each side, brought
   the overflow to 2,732 tracks, and detailed routing ended with no violation. Setup at SS was -7.9 ps by the
   flow's extraction and 19 pins of the saturation selects were over the slew limit.
4. Repair with margins of 10% on slew and capacitance and 10 ps on setup met slew, and sign-off read setup at SS of
   +9.0 ps, hold at FF of +7.6 ps and 25.119 mW of standard-cell power. The repair had added 16 slew buffers on
   the saturation selects, so the ECO added 3,259 cells, 16 over the cones.

Two more attempts went at the 16 buffers. Upsizing the drivers of new nets with more than 24 loads left 9 of them,
and more than 12 loads left 4 (3,247 cells); dropping the slew margin as well left one, on an AND5 whose net spans
16 um. Repair also moved six start cells along late paths, a clock gate among them, until start cells were locked
during repair too. The ECO of commit b031fae upsizes the driver of every new net with more than 12 loads or more
than 12 um of half perimeter (209 drivers) and repairs without a slew margin, and adds exactly the cones' cells.

Results
-------

The ECO of commit b031fae, in the working build before the release run (``build/iex/rev1/eco/eco.rpt``)::

    patch: 3243 cells added, 817 register inputs moved to new cones
    sweep: 2880 cells without loads removed
    nets near the new cells routed again: 12994
    drivers of over 12 loads or wide nets upsized: 209
    cells added 3243, removed 2880, resized 0, moved 0
    fill displaced 2521, fill added 5969
    router violations: 0
    slew, capacitance and fanout misses: 0 0 0

The flow's own timing on its extraction, which reads setup at SS 6 to 9 ps below sign-off's (``views.rst``):

=========================  ==========  ==========  ==========  ==========
Layout                     Setup SS    Setup FF    Hold SS     Hold FF
=========================  ==========  ==========  ==========  ==========
release 1.1                -1.4        +183.6      +27.9       +8.0
patched, before repair     -190.3      +178.4      +27.9       +8.0
revision 1                 -3.5        +182.1      +27.9       +8.1
=========================  ==========  ==========  ==========  ==========

The worst path at SS before the repair ran from ``u_counters.issue_event[2]`` through 14 new gates, a chain of OR
gates that finds the carry of the all-ones count, to the saturation select, an OA21 and an INVx8 that drive 81
pins, and into ``g_counter[6].value[38]``.

On the same layout the project's checks passed (``make rev1-check-layout rev1-checks rev1-check-views``):
utilization, SLVT, slices and floorplan; the final netlist equal to the patched RTL; 17 scan chains traced and
shifted; no unknown control output after reset in the patched RTL and its netlist; the clock tree in both modes
at SS and FF; and every hand-off view read back, with the SS model's minimum period 844.7 ps against 851 ps and
read-back setup at SS +12.3 ps. The sign-off figures of revision 1 are the release run's (``release.rst``).

What was not checked
--------------------

The ECO's end points are given, not found: the patch names the registers that it assigns, and the sign-off
``equiv`` check of the final netlist against the patched RTL's netlist proves that no other register changed. The
check in ``make`` that ``signoff/iex_rev1.except.toml`` lists exactly the cells that the ECO removed was seen to fail
once, on a copy with one name taken out (``... differs from the cells that this ECO removed``). The ECO ran at four
threads with one seed; we did not judge its spread between seeds. It places the new cells with the workload's
activity of revision 0, which equals revision 1's, since no count of the workload comes near 2^48. The sign-off
DRC check draws its 50 windows on the revision 1 layout as on any other, and we drew no further seeds.
