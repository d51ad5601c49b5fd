Static IR drop at the payload macros
====================================

The first whole sign-off run (``signoff.rst``, flow 0e35c72) failed ``ir`` on VDD with 3.862% (27.0 mV) against the
3% limit, worst at the payload macro ``g_lane[2].u_payload.u_ram_low.u_macro``. VSS passed at the same macro with
2.963% (20.7 mV), so both rails were close to the limit. The run takes the workload's activity at TT, 6.8 mW on each
macro (its typical Liberty's 4.8 mW and the 2.0 mW that the limits add) and the nine M9 pin straps of each rail as
ideal sources.

Cause
-----

We traced the drop from the macro's M4 supply pins to the M9 strap that feeds it with ``scripts/power/drop_breakdown.py``,
which reads the sign-off run's ``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` and gives each grid edge its
resistance from the strap widths of ``flow/pdn.tcl`` and the sheet and cut resistances that the run used. The table
gives the largest drop on one edge of each level within 10 um of the macro. The levels do not add up exactly, since
their largest edges need not lie on one path.

===========  ====================  ====================  ===================================================
Level        VDD (mV, mA)          VSS (mV, mA)          What carries it
===========  ====================  ====================  ===================================================
M4           5.1 at 0.52           3.3 at 0.43           the macro's own pins, 0.096 um wide
M4 to M5     5.4 at 0.91           2.9 at 0.48           two-cut vias where an M5 strap crosses a pin
M5           3.1 at 0.52           3.3 at 0.67           three macro-grid straps a net, 1.92 um apart
M5 to M6     8.5 at 1.44           7.7 at 1.30           three two-cut vias a strap for VDD, four for VSS
M6           7.8 at 1.84           8.3 at 1.73           core straps, 3 to 5 um from the macro to an M7 strap
M6 to M7     1.1 at 3.78           1.1 at 3.90           28-cut arrays
M7           5.2 at 2.91           5.6 at 1.96           core straps every 10.8 um, beside the macro
M7 to M8     0.1                   0.1                   147-cut arrays
M8           7.8 at 4.95           6.1 at 2.98           core straps every 10.8 um, 7 um to the M9 strap
M8 to M9     0.0                   0.0                   196-cut arrays
===========  ====================  ====================  ===================================================

The drop was spread over every level from M4 to M8. No core M7 strap lay over the macro, so each macro's current ran
3 to 5 um along M6 first. The macros' M5 straps reached only three VDD M6 straps, while the VSS straps, which run to the
macro's top edge, reached a fourth. M8 had a VSS strap over the top of the macro row and none for VDD, so VDD's
north half ran down M7 to the strap at 114.3 um, and its M8 then ran 7 um to the M9 strap. Those are the three
differences between the rails, and they set the 6 mV between them.

Fix
---

Each level gets denser where the current is (``flow/pdn.tcl``, commit e012486).

* M8 and M9 carry no signals. M8 now has half the M7 pitch, 5.4 um, so an M7 run to the next M8 strap of its net is
  at most 5.4 um and a pair reaches the north edge. M9 has the M7 pitch, 10.8 um, so a pair of pins lies beside each
  M7 pair.
* The macro grid brings its own M6 (2.7 um) and M7 (5.4 um) over each macro, with the deck's cut pitch for V6, and its
  M7 joins the core's M8. The core's M6 and M7 are left out over the macros.
* The macro grid's M5 pitch is 0.96 um instead of 1.92, which halves the M4 runs and doubles the V4 and V5 cuts.

We built two layouts, both at four threads, and judged each with ``signoff run --only
power,ir,grid,routing,slack,electrical``. The first kept M5 at 1.92 um. The second, with M5 at 0.96 um, is the one
committed. Both routed with no router violations.

===========================  ====================  ====================  ====================
Figure                       Before (0e35c72)      M6 to M9 only         Committed (e012486)
===========================  ====================  ====================  ====================
drop on VDD                  3.862%, 27.0 mV       1.331%, 9.3 mV        1.082%, 7.6 mV
drop on VSS                  2.963%, 20.7 mV       1.512%, 10.6 mV       1.322%, 9.3 mV
worst VDD point              ``g_lane[2]`` low     ``g_lane[0]`` low     ``g_lane[0]`` low
setup at SS (sign-off)       +39.4 ps              +15.7 ps              +32.9 ps
hold at FF (sign-off)        +8.4 ps               +9.2 ps               +9.7 ps
power (sign-off)             95.8 mW               96.4 mW               95.9 mW
wire length (sign-off)       1,005,458 um          1,020,261 um          1,000,520 um
tracks over adjusted cap.    2,280 tracks          4,713 tracks          4,561 tracks
===========================  ====================  ====================  ====================

At the committed grid's worst VDD point the largest levels are now the V5 cuts (3.9 mV), M8 (2.1 mV), the M4 to M5
cuts (2.3 mV), M4 (2.0 mV), M7 (1.7 mV) and M6 (1.6 mV). The M5 straps are 0.12 um wide and so take only two cuts a
via, which makes V5 the largest single level left.

Routing
-------

.. image:: iex_macro_row.png
   :alt: The macro row of the release layout, with the payload macros in MY and R0 pairs and the wires over them

Global routing's overflow, in tracks over the capacity that the 25% layer adjustment leaves, rose from 2,280 to
4,561, with no gcell edge short of real tracks in either. This is not the figure in the Short column of the run
table, which counts the edges short of real tracks and is 0 for every routed run. The congestion report puts almost
all of it in horizontal edges below the macro row, four fifths at x 60 to 100 um in the register-file and bypass
columns, and only 32 over the macro row (6 before). The denser grid over the macros takes vertical M5 and M7 tracks
there, where the issue and dispatch wires cross, and those edges stay within capacity.

We read the congestion of release 1.0 and of the release 1.1 run (a56efc9) again with
``scripts/route/congestion.py``. In release 1.1 the first full route leaves 6,420 tracks over the adjusted capacity
(M4 3,483, M6 1,912, M2 1,004), and 6,200 after the repairs, the state that detailed routing starts from. Nearly all
of it (6,399 tracks) is on the horizontal layers, and 6,373 tracks lie at x 30 to 100 um, over the east half of the
register file and in the spare rows south of it. Global routing again ends with no edge short of real tracks.

.. image:: iex_congestion.png
   :alt: Gcells over the adjusted capacity of the release 1.1 layout, white, over the register file in green, the
         operand columns in yellow and the lanes in cyan, with the macro row at the north

The cause is the register file's own read wiring. On release 1.0 we traced every net through its logic: between
3,000 and 3,170 nets cross each vertical line from x 60 to 90 um in the bands, and 2,170 to 2,450 of them run from
register-file flops to the operand registers, the ten read ports' AND-OR gathers on their way east. East of
x 100 um about 300 such nets cross. Cell and pin density are not the cause, since the bands at x 60 to 93 um have
the lowest utilization (63%) and pin density (21.3 pins per um2, against 24 to 26) of the bands. The rise from
2,280 to 4,561 we could not reproduce: swapping the earlier grid onto the release 1.0 placement gave 4,190, and this
figure moves by 10 to 15% between runs of the global router anyway. Detailed routing
ended with no violations in both layouts, and the wire length is within 0.5% of the first run's.

Not checked
-----------

The drop is static, with ideal M9 sources on each pin strap. The top's grid adds its own drop, and the macro's power
is its typical Liberty's 4.8 mW with the specification's 2.0 mW added, 6.8 mW in all, not a figure from a model of
the real memory. The scan port buffers of commit 4ad70b7
came after these two layouts, and the release run in ``signoff.rst`` judges the grid again with them.
