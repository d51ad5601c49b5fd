Runs
====

Each row is one run of the flow at full size that decided something. Slack is at SS in the functional mode, in ps,
from the layout tool's estimate at the stage reached unless the row says sign-off. A commit with an asterisk is the
nearest one; the run was made on the working tree just before it. Area is the standard-cell area without taps and
fill. A record of each run with its cause and outcome is in the file named in the first column. ``signoff.csv`` is
written by the sign-off command (``signoff run signoff/iex.toml --record``, ``signoff/iex_rev1.toml`` for
revision 1 and ``signoff/iex_1250.toml`` for the 1,250 MHz grade) with the main figures of the last whole run, which later runs are held to. The ``eco.rst`` rows are
runs of the revision 1 ECO on release 1.1's layout, with the flow's extraction unless the stage is sign-off.
The ``grade.rst`` row is the 1,250 MHz grade at 800 ps, whose slack counts against that period.
``hold.rst`` says where the hold buffers of the third routed run sit and why. The ``ci.rst`` rows give only the
sign-off checks that CI runs (slack, routing, and placement for the area).

The column Short counts the gcell edges that global routing left with more wires than real tracks, which detailed
routing cannot finish. Global routing also reports tracks over the capacity that the 25% layer adjustment leaves,
a figure of congestion in the thousands on every routed layout, which ``ir.rst`` and ``power.rst`` give and
``scripts/route/congestion.py`` prints for a build.

==============================  ==========  ===========  ======  =====  ======  ========  =====  ==========
Run                             Commit      Stage        WNS     TNS    Hold    Short     DRC    Area (um2)
==============================  ==========  ===========  ======  =====  ======  ========  =====  ==========
``lanes.rst`` 4 lanes           653cfea*    placement    +33.9   0      +4.9    n/a       n/a    10,283
``repair.rst``                  653cfea*    placement    -77     n/a    n/a     n/a       n/a    n/a
``lanes.rst`` 5 lanes           6b018a5     placement    +23.2   0      +20.3   n/a       n/a    13,347
``floorplan.rst``               6b018a5     placement    +32.5   0      +8.7    n/a       n/a    11,298
``route.rst`` first             6b018a5*    views        +23.7   0      +31.2   0         0      14,064
``route.rst`` second            4cd211c*    views        +3.1    0      +30.0   0         0      13,953
``route.rst`` third             d163053     views        +22.0   0      +26.7   0         0      13,942
``signoff.rst``                 0e35c72     sign-off     +39.4   0      +8.4    0         0      12,878
``signoff.rst`` ECO             28a3b9e     sign-off     +39.4   0      +8.4    0         n/a    n/a
``ir.rst`` M6 to M9             e012486*    sign-off     +15.7   0      +9.2    0         0      14,089
``ir.rst`` committed            e012486     sign-off     +32.9   0      +9.7    0         0      13,930
``release.rst`` first           6578e62     views        +22.0   0      +10.1   0         0      13,913
``release.rst`` second          b0bb1e6     sign-off     +28.3   0      +9.5    0         0      12,922
``release.rst`` third           7cca06d     stopped      n/a     n/a    n/a     n/a       n/a    n/a
``release.rst`` fourth          4797edf     sign-off     +28.3   0      +9.5    0         0      12,922
``release.rst`` fifth           9c28270     sign-off     +28.3   0      +9.5    0         0      12,922
``power.rst`` margin 5          ad77db9*    sign-off     +25.0   0      +5.3    0         n/a    12,886
``power.rst`` spare             ad77db9*    sign-off     +23.2   0      +8.9    0         n/a    13,078
``power.rst`` pricing           ad77db9*    sign-off     +39.3   0      +9.5    0         n/a    13,043
``power.rst`` H                 ad77db9*    sign-off     +28.6   0      +3.6    0         n/a    12,738
``power.rst`` H, RVT            ad77db9*    sign-off     +33.8   0      +5.7    0         n/a    12,852
``power.rst`` no GPL            ad77db9*    sign-off     +27.5   0      +5.8    0         n/a    12,835
``power.rst`` H, tree           ad77db9*    sign-off     +31.4   0      +4.4    0         n/a    12,754
``power.rst`` H, ECO            ad77db9*    sign-off     +11.1   0      +3.6    0         n/a    12,604
``power.rst`` HP                ad77db9*    sign-off     +32.1   0      +5.1    0         n/a    12,928
``power.rst`` HP shift          ad77db9*    sign-off     +22.5   0      +4.8    0         n/a    12,959
``power.rst`` d2b10c3           d2b10c3     sign-off     +11.7   0      +5.8    0         n/a    12,614
``release.rst`` 1.1 1st         d2b10c3     stopped      +11.7   0      +5.8    0         n/a    12,614
``release.rst`` 1.1 2nd         a56efc9     stopped      n/a     n/a    n/a     0         n/a    n/a
``release.rst`` 1.1 3rd         6309cc8     sign-off     +7.4    0      +7.7    0         0      12,650
``eco.rst`` seeds               14956f1*    stopped      n/a     n/a    n/a     2,657     611k   n/a
``eco.rst`` placer              14956f1*    stopped      n/a     n/a    n/a     0         44k    n/a
``eco.rst`` near nets           14956f1*    routing      n/a     n/a    n/a     0         21.5k  n/a
``eco.rst`` spread              14956f1*    ECO          -7.9    n/a    +8.0    0         0      n/a
``eco.rst`` margins             f416b25     sign-off     +9.0    0      +7.6    0         0      12,690
``eco.rst`` upsized             b031fae*    ECO          -3.5    -32.9  +8.1    0         0      n/a
``ci.rst`` 1.0 rebuild          9c28270     sign-off     +28.3   0      +9.5    n/a       0      n/a
``ci.rst`` CI run               bc8481b     sign-off     +7.4    0      +7.7    n/a       0      12,650
``ci.rst`` disk                 1e57864     sign-off     +7.4    0      +7.7    n/a       0      12,650
``ci.rst`` pruned               b4e231d     sign-off     +7.4    0      +7.7    n/a       0      12,650
``grade.rst`` grade run         8506964*    sign-off     +9.4    0      +7.6    0         0      12,752
``counter_reset.rst`` ECO 1st   d589c9d*    ECO          -8.8    -17.1  +7.5    n/a       n/a    n/a
``counter_reset.rst`` ECO       93d4405     sign-off     +12.5   0      +7.0    n/a       0      12,693
``counter_reset.rst`` grade     d977865*    sign-off     +9.2    0      +7.4    n/a       0      12,794
``release.rst`` 2.1 1st         93d4405     sign-off     +12.5   0      +7.0    n/a       0      12,693
``release.rst`` 2.1 2nd         dd07742     sign-off     +12.5   0      +7.0    n/a       0      12,693
==============================  ==========  ===========  ======  =====  ======  ========  =====  ==========
