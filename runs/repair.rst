Setup repair after detailed placement
=====================================

With the slice bands in place and the four-lane netlist, the first placement without a
repair step after detailed placement missed setup by 77 ps on the register-file read into the
RR operand register and by 74 ps on the EX2 compare chain. The slice script fixes the datapath
flops before global placement, so the logic between the bands is sized for wire lengths that
only detailed placement knows. The timing-driven global placement does not resize it.

We added a setup repair after detailed placement (``flow/place_repair.tcl``), followed by
legalization. It takes about 52 s at full size. The five-lane run with it reached WNS +23.2 ps
(see the lane count record).

=============================  =========================  =====================
Path                           Without repair (4 lanes)   With repair (5 lanes)
=============================  =========================  =====================
RR read into ``rr_operand``    -77 ps                     +46.9 ps
EX2 into ``ex2_result``        -74 ps                     +23.2 ps
add loop EX1 to EX1            not reported               +84.0 ps
=============================  =========================  =====================

The repair swaps pins and rebuilds about 1,500 logic cones, which makes the equivalence proof
of the placed netlist harder than that of the synthesized one.
