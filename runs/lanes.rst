Lane count from the first synthesis
===================================

The specification plans four lanes and accepts two to five, sized to come nearest an estimate
of 85,000 placed cells. We synthesized the full RTL at each size and placed the four and five
lane netlists.

============  ==================  ===================  ===========================
Lanes         Synthesized cells   Placed cells         Core (um)
============  ==================  ===================  ===========================
3             42,979              not placed
4             58,676              67,723               159.8 x 106.4
5             70,341              82,985               182.1 x 121.5
============  ==================  ===================  ===========================

The four-lane placement used early stand-in floorplan scripts without slice bands, so its
slack (+33.9 ps) says little. The five-lane run used the project's floorplan, slice and scan
scripts and the repair after placement, and reached WNS +23.2 ps, TNS 0 and worst hold
+20.3 ps at 60.3% utilization. Five lanes come within 2,100 cells of the estimate and four
lanes fall 17,300 short, so ``NUM_LANES`` defaults to 5. The specification's figures for ten
macros, thirteen bypass sources, ten read ports and seven write ports follow from it.

Report lines of the five-lane run::

    stage 3_place corner slow mode func
    cells 82985 (and 2444 taps and fill)
    slvt 5.7%
    area 13346.6 um2 in a core of 22123.7 um2 (182.1 x 121.5 um)
    utilization 60.3%
    wns 23.2
    tns 0.0
    worst_hold 20.3

Not checked in these runs: clock tree, routing and sign-off timing. The three-lane count was
taken from synthesis only.
