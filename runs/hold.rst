Hold buffers of the third routed run
====================================

The final layout of the third routed run in "Clock tree, routing and ECO" holds 5,626 hold
buffers. The setup repair after placement added 4, the repair after the tree 4,445, the repair
after global routing 1,164 and the ECO 13. They are 6.2% of the 90,161 cells and take
455.5 um², which is 3.5% of the 12,895 um² of logic cells. Almost all are RVT BUFx2 (4,046)
and BUFx4 (1,563), and 17 are HB1 or HB2.

For each buffer we took its worst hold path through it at FF and traced its wires back to the
first cell that is not a buffer and forward to the first load that is not a buffer. For
5,545 buffers the trace back ends at the path's launching register or input port, and for the
other 81 one inverter or AND gate lies between. Forward, 4,420 reach the path's endpoint
through buffers alone, 1,197 pass one inverter in front of a payload macro, and 9 reach
another load first. We class each buffer by the endpoint of that path. Three classes hold 99%
of the buffers, and no hold buffer serves a register-file write, the bypass select or an output
port.

Scan chains
-----------

Half of the buffers sit on scan links, where one flop's QN drives the next flop's SI with no
logic between. The chains are stitched in slice order, so 7,088 of the 9,402 links join flops
under different clock gates, such as two register-file entries, and their clock paths part
above the gates. At FF the buffered links see a median 13.8 ps of skew after the reconvergence
credit. With the 8 ps uncertainty, the 6.7 ps SI hold time and the flow's 10 ps hold margin,
that is about 3 ps more than the 34.6 ps from clock to SI, and one BUFx2 of about 17 ps
closes it. A third of the links across clock gates have a buffer, against 3 of the
1,886 links inside one leaf net. Without the margin, 2,134 of the 2,443 buffered links
(2,225 buffers) would meet hold with no buffer at all, so the margin sets most of this class.
The functional constraints time the SI pins too. Shift mode runs on the same tree with the
gates held open, so it needs the same buffers.

Input ports
-----------

1,653 buffers sit between input ports and their first flops (dispatch 1,005, load writeback
413, issue 193, APB 42). The constraints give each input a minimum delay of 0 from the register
nearest the mean clock arrival. The timer sets that register's early arrival against the
capturing flop's late arrival, with no reconvergence credit between a port and a flop, so the
5% derates alone open 22 ps at FF, while the two registers' arrivals differ by 1 ps in the
median. A port bit whose path is only its input buffer and wire, about 22 ps, then falls 23
to 32 ps short and takes two or three buffers. The APB ports need fewer, since the pclk tree
is short. A minimum input delay taken from the sending register's clock to output would
remove most of this class, but it is a budget of the interface, not a flow setting.

Payload macros
--------------

1,212 buffers sit in front of the payload macros' write data, write address and write enable
(1,135) and read address and read enable (77), launched by the dispatch and issue registers.
The macro's Liberty, a typical view that both corners read, gives every input a hold time of
50 ps, and the macro clock arrives 32 ps after the dispatch registers' clock (18.6 ps after
the reconvergence credit). The 61 ps from the register through its inverter to the pin falls
26 ps short, so each pin takes three buffers. A fast view of the macro would change this
class, and its figures are estimates.

Other registers
---------------

37 buffers sit on lane registers that feed the next stage with no logic between, such as the
destination tag and reorder-buffer index from RR to EX1 and the selects from PL to RR. Global
routing added 34 of them. On the routed layout 33 of their 36 paths would meet even the
margin without them.

Padding beyond the margin
-------------------------

The repair adds whole buffers of about 15 ps, and after the tree and global routing it times
estimated wires. The buffered endpoints now hold a median 25.3 ps at FF against the 10 ps
margin. On FF slack alone, about 1,600 buffers could go with the margin kept: 904 on scan
links, 351 at input ports, 329 at the macros and 34 in the lanes. This is an estimate and was
not tried.

Results
-------

Skew is the capture clock's late arrival less the launch clock's early arrival, after the
reconvergence credit. Short by is the skew, the 8 ps uncertainty, the hold time and the 10 ps
margin, less the path's delay without its hold buffers. Both are medians over the endpoints
at FF, in ps, as is the slack.

=============================  =======  =====  =====  ======  =========  =====  =====  =====  =====
Class                          Buffers  Area   Tree   Global  Endpoints  Skew   Hold   Short  FF
                                        (um²)         route                     time   by     slack
=============================  =======  =====  =====  ======  =========  =====  =====  =====  =====
scan, flop to next flop        2,716    206.6  1,952  751     2,439      13.8   6.7    3.0    24.3
scan, scan_in to first flop    8        0.6    7      1       4          26.1   6.7    39.4   25.9
input ports, dispatch          1,005    83.5   756    249     370        22.3   6.7    23.2   28.0
input ports, load writeback    413      36.7   360    53      142        22.0   5.8    31.6   22.6
input ports, issue             193      17.0   135    58      69         28.0   5.1    28.5   28.6
input ports, APB               42       4.0    39     3       37         9.2    5.0    14.6   13.2
payload macros, write          1,135    97.8   1,116  15      371        18.6   50.0   26.1   27.9
payload macros, read           77       6.5    77     0       32         13.2   50.0   24.7   26.2
lane pipeline registers        37       2.7    3      34      36         18.1   6.7    -5.0   29.3
all                            5,626    455.5  4,445  1,164   3,500      15.9   6.7    6.2    25.3
=============================  =======  =====  =====  ======  =========  =====  =====  =====  =====

The ECO's 13 buffers are on scan links, and the 4 from placement are at the macros.

A scan link between two register-file entries, at FF::

    0.77  162.89 ^ u_regfile.g_entry[57].value[53]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   34.73  197.61 v u_regfile.g_entry[57].value[53]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   16.74  214.35 v hold24772/Y (BUFx2_ASAP7_75t_R)
    0.03  214.39 v u_regfile.g_entry[56].value[53]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    1.05  186.25 ^ u_regfile.g_entry[56].value[53]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    8.00  194.25   clock uncertainty
   -9.72  184.54   clock reconvergence pessimism
    6.70  191.24   library hold time
          23.15   slack (MET)

A load writeback bit, whose path runs through the input buffer and four hold buffers, at FF::

    0.46  158.74 ^ u_regfile.g_entry[3].value[19]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.00  158.74 v input external delay
   13.60  173.16 v input1115/Y (HB1xp67_ASAP7_75t_R)
   11.92  221.68 v hold21534/Y (BUFx2_ASAP7_75t_R)
    1.24  183.92 ^ u_load.g_port[1].data_q[63]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    8.00  191.92   clock uncertainty
    0.00  191.92   clock reconvergence pessimism
    6.61  198.53   library hold time
          23.23   slack (MET)

A payload macro write data pin behind five hold buffers and an inverter, at FF::

    0.99  155.31 ^ g_lane[2].u_payload.dispatch_rob_q[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   14.37  203.15 ^ hold20345/Y (BUFx2_ASAP7_75t_R)
   11.36  247.64 ^ hold20349/Y (BUFx2_ASAP7_75t_R)
    2.99  269.24 v g_lane[2].u_payload.u_ram_high.u_macro/wdata_in[19] (fakeregfile_32x46)
    8.39  187.19 ^ g_lane[2].u_payload.u_ram_high.u_macro/wclk (fakeregfile_32x46)
    8.00  195.19   clock uncertainty
   -6.81  188.38   clock reconvergence pessimism
   50.00  238.38   library hold time
          30.86   slack (MET)

Not checked
-----------

Each buffer is classed by the endpoint of its worst FF path alone, so the 10 that drive more
than one load count once. The skews, shortfalls and the count that could go are read off the
routed layout with the buffers in place, from the flow's extraction. No buffer was removed and
timed again, and SS hold and setup on the port paths were not checked for such a removal. We
timed the functional constraints only, not shift mode. The macro figures rest on its
typical-only model, and we did not estimate the buffers' power.
