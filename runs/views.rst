Hand-off views on sign-off's parasitics
=======================================

The hand-off views of release 1.1 disagreed with sign-off. The Liberty model at SS had a minimum period of
852.4 ps at ``clk``, 1.4 ps over the 851 ps period, so a top that times the block with its model reads a
violation, while sign-off met every register path at SS with 7.4 ps to spare. The read-back of the views' netlist
and parasitics gave +0.8 ps of setup at SS. We found the cause in the parasitics, changed the views to carry an
extraction that equals sign-off's, and made the read-back hold each model's minimum period to the clock's period.

All figures here come from the release 1.1 layout, rebuilt from d19e420 with ``make views``. Its sign-off slacks
(``signoff run ... --only parasitics``, which also times every mode and corner) equal the release run's, and the
read-back of its old views gave the release run's figures to 0.1 ps.

Cause
-----

The views took the parasitics of the flow's final report, ``6_final.spef``, which the router extracts. Sign-off
extracts the final DEF again in OpenROAD. Both read the platform's ``rcx_patterns.rules`` with model 0, the only
one it holds, so neither scales the corners. Both give the cuts the same resistance (17.2 ohm on V1 to V3, 11.8 on
V4 and V5, 8.2 on V6 and V7, 6.3 on V8), since the flow's database keeps the platform's ``set_layer_rc -via``
values and sign-off sets the same ones. The M8 and M9 values of ``flow/route_final.tcl`` touch only the supply
nets, which no SPEF holds. Both SPEFs annotate the same 89,584 nets, and both timers count the couplings as
grounded. What differs is the extractor itself:

=============================  ===========================  ==============================
Figure                         Flow's final report          Sign-off and the new views
=============================  ===========================  ==============================
wire capacitance, all nets     225.38 pF                    206.48 pF
of it coupling capacitance     74.2 pF                      119.1 pF
resistance, sum of all nets    45.54 Mohm                   46.41 Mohm
net capacitance, median ratio  1.119 (1% of nets 1.011,     1
                               99% of nets 1.412)
=============================  ===========================  ==============================

The router's extraction gives 9.2% more wire capacitance, and 1.9% less resistance. None of its options that we
tried (coupling threshold, coupling reach, context depth, resistance merge, LEF resistance, an older engine
version) moved the capacitance by more than 0.6%. The same database extracted in OpenROAD with the plain commands
(``read_def``, the platform's ``setRC.tcl``, ``define_process_corner -ext_model_index 0``,
``extract_parasitics``, ``write_spef``) gave sign-off's totals to the last digit.

The extra capacitance costs the worst register path at SS 6.6 ps in OpenSTA (+0.8 against +7.4). The model's
minimum period is the period less the worst register setup slack as the router's timer reads it, which on the
flow's parasitics is -1.4 ps, at ``g_lane[4].u_lane.ex2_result[0]``.

Fix
---

Each corner's parasitics are now extracted for the views, in an OpenROAD session of their own on the final DEF
(``flow/views_parasitics.tcl``), with the corner's libraries, the platform's via resistance and the corner's model
of the rules. The kit's rules hold one model, so both corners take model 0, as sign-off does for its largest RC at
SS and least at FF, and ``iex_slow.spef`` and ``iex_fast.spef`` hold the same parasitics. The router's sessions
of each corner (``flow/views.tcl``) read that corner's file, write the constraints and the model from it, and the
views ship it. ``flow/views.tcl`` takes the final database from ``VIEW_DATABASE``, and the Makefile's
``views_rule`` macro makes the views of any final layout folder into a view folder under a stamp of its own, so
that ``$(eval $(call views_rule,$(BUILD)/rev1/final,$(BUILD)/rev1/views,rev1_views))`` makes those of a second
layout. ``make views`` now takes 5.2 minutes instead of half a minute, 2.2 minutes of each corner in extraction.

The read-back's Liberty check reads the clocks' periods from the constraints of its corner, times the named
ports against those periods, and fails where a model's minimum period at ``clk`` or ``pclk`` is over its clock's
period. The netlist check already reported the worst setup and hold slack of each mode and corner and failed on
a negative one.

Results
-------

Minimum period of the models and worst slack of the read-back (``make check-views``), in ps, against the sign-off
slacks of the same layout. The read-back's holds are lower than sign-off's because the hand-off constraints have
no driving cells, as ``doc/integration.rst`` explains::

    minimum period of clk: 845.9 ps in the model, period 851.0 ps in iex_func_slow.sdc, +5.1 ps
    minimum period of clk: 528.8 ps in the model, period 851.0 ps in iex_func_fast.sdc, +322.2 ps
    func slow iex_func_slow.sdc: worst setup slack +7.4 ps at u_counters.g_counter[12].value[47]$_SDFF_PP0_/D
    func fast iex_func_fast.sdc: worst hold slack +0.5 ps at u_load.g_port[0].tag_q[4]$_DFF_P_/D

=====================================  ===========  =========  ========
Figure                                 Before       After      Sign-off
=====================================  ===========  =========  ========
minimum period at ``clk``, SS model    852.4        845.9
minimum period at ``clk``, FF model    541.6        528.8
minimum period at ``pclk``, SS model   1,049.6      1,020.5
minimum period at ``pclk``, FF model   526.8        513.7
setup, func, SS                        +0.8         +7.4       +7.4
setup, func, FF                        +200.0       +202.3     +201.1
hold, func, SS                         +16.6        +18.9      +27.1
hold, func, FF                         +1.7         +0.5       +7.7
setup, shift, SS                       +1,920.6     +1,922.3   +1,915.7
setup, shift, FF                       +2,070.5     +2,071.0   +2,068.2
hold, shift, SS                        +16.6        +18.9      +27.1
hold, shift, FF                        +1.7         +0.5       +7.7
``make check-views``                   FAIL         PASS
=====================================  ===========  =========  ========

The old views now fail the read-back, on ``minimum period of clk is 852.4 ps in the model, over its period of
851.0 ps``. The register setup at SS of the read-back equals sign-off's. The model's minimum period at SS is 2.3 ps
above the 843.6 ps that sign-off's slack implies, because the router's timer reads the path into
``g_lane[4].u_lane.ex2_result[0]`` at +5.1 ps on the same parasitics where OpenSTA reads every register path at
+7.4 ps or more. That errs on the safe side. The named ports of the model agree with the netlist's timing within
0.2 ps at both corners.

The read-back's hold at FF fell from +1.7 to +0.5 ps, on the same input path into ``u_load.g_port[0].tag_q[4]``.
It stays positive, and sign-off, with its driving cells, reads +7.7 ps at FF.

Bad inputs
----------

Two new cases in ``tests/cases/views`` show the period comparison failing. ``liberty_period_cut`` cuts the clock
to 840 ps in the SS constraints, and ``liberty_min_period_over`` sets the model's minimum period at ``clk`` to
852.4 ps, the figure of the old views. All 26 cases passed (``make check-views-cases``), each with its exit status
and message::

    ok   liberty_period_cut liberty: exit 1, FAIL liberty: 1 violations (1 s)
    ok   liberty_min_period_over liberty: exit 1, FAIL liberty: 1 violations (1 s)
    26 passed, 0 failed

One corner a session
--------------------

A model written with both corners loaded takes the slow corner's clock-to-output at the fast corner too, which
hides hold misses at the top. Each model is written in a session that loads only its corner's libraries and
parasitics, and we read the output arcs of the release 1.2 run's models (clean build of b031fae) to confirm it.
The table gives the smallest and largest first entry of the ``cell_rise`` tables of the 912 clock-to-output arcs
of the 456 output pins, in ps:

==========================  ===============  ===============
Views                       SS model         FF model
==========================  ===============  ===============
release 1.1 layout          230.6 to 612.9   124.9 to 347.7
revision 1 layout           238.8 to 612.7   128.8 to 348.7
==========================  ===============  ===============

The FF arcs are about 55% of the SS ones, so the fast model carries the fast corner's delays. The constraints of
the views have no ``set_driving_cell``, so the clock port's driver is not counted into the arcs either.

Not checked
-----------

* No top timed the new models, and the models' minimum pulse width arcs were not compared with anything.
* The views' extraction was compared with sign-off's on this one layout. A second layout made with
  ``views_rule`` was not tried.
* The router's extraction still serves the flow's own repair and final report, which read the worst SS setup
  6.6 ps lower than sign-off. We did not look into why its capacitance is higher, nor which extraction is nearer
  to silicon, since sign-off's is the reference.
* The two corners' files are equal because the kit's rules hold one model. A kit with separate corner models
  needs its index in ``flow/views_parasitics.tcl``.
