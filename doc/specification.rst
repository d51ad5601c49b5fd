Chinle-IEX specification
========================

Chinle-IEX is the integer execution cluster of one core of a 64-bit out-of-order server processor. It executes
RV64I integer operations and the Zba shift-adds in four ALU lanes, at one operation per lane per cycle, and runs a
chain of dependent adds at one add per cycle. To reach that at 1.175 GHz in ASAP7, adds keep their results in binary
stored-carry form, two bits per digit, and forward them unresolved to the next add. A resolution adder in each lane
gives the binary result one stage later. The block is closed flat, as one level, at the SS corner (0.63 V, 100 C)
with a 0.851 ns core clock.

What is seen at the ports and registers, with every timing and collision rule, is in the Chinle-IEX interface
document. This document explains how the block is built and derives its sizes and margins. Figures marked as
estimates come from hand calculation before any synthesis, and the runs replace them.


Units
-----

==========================  =================================================================================
Unit                        Content
==========================  =================================================================================
payload store, per lane     two ``fakeregfile_32x46`` macros (1R1W, 32 x 46) behind a wrapper, holding 32
                            entries of 92 bits: operation and flags 10, immediate 32, three tags 18, reorder
                            index 8, and 24 spare bits written 0
register file               64 registers of 64 bits in flops, 2L read ports (8), L+2 write ports (6), one clock
                            gate per register, write-through to every read port
bypass                      2L operand selects (8), the sum rail from 2L+3 sources (11), the carry rail from the
                            L EX1 sources
lane, four of them          PL and RR control, EX1 bypass select and 4:2 compressor, EX2 resolution adder and
                            ALU, WB and result port register
APB block                   ``pclk`` domain, lane enables, lane status, 3L+2 event counters of 48 bits, APB3
                            with wait states and PSLVERR
crossings                   two-flop synchronizers for the lane enables and each domain's reset status, and a
                            four-phase handshake for counter access
==========================  =================================================================================

``NUM_LANES`` (``L``) sets the size. We plan 4, and 2 to 5 are accepted once the first synthesis gives the area.


Pipeline
--------

An operation is dispatched into its lane's payload store ahead of time and issued later by entry index. The issue
request carries only the entry and a source code for each operand, because the scheduler knows where each operand
is at issue time. Cycle 0 is the cycle in which the issue is on the port.

=====  =====  ===================================================================================================
Cycle  Stage  Work
=====  =====  ===================================================================================================
0      port   ``issue_*`` captured in the IS register
1      PR     IS register drives the payload read address, which the macros capture at the end of the cycle
2      PL     payload word captured in the PL register beside the register file's read decoders, source codes
              decoded to one-hot, flags force codes to 0
3      RR     register-file read of both tags with write-through of this cycle's writes, zero and immediate select,
              RR registers
4      EX1    bypass select of both operands (11 sources, two rails), left shift by 0 to 3, inversion for subtract,
              4:2 compression, EX1 register
5      EX2    resolution adder, logic, shifts, compares, branch condition, W-form sign extension, EX2 register
6      WB     EX2 register writes the register file and loads the result port register
7      port   result on ``result_*``
=====  =====  ===================================================================================================

Issue to result is 7 cycles, which is the specification's limit. The PL stage costs one of those cycles. We keep it
because the macro's clock-to-output (218 ps in its typical-only view, 240 ps with the 10% derate) leaves too little
of the RR cycle for the tag decode, the select broadcast over 64 bands and the 64:1 read with its wire back east.
Without PL that path was about 90 ps short at LVT (see Timing budgets).

Operations fall into two classes. The add class (ADD, SUB, SH1ADD to SH3ADD, ADD.UW, SH1ADD.UW to SH3ADD.UW, and
through the flags ADDI, LUI, LI and MV) goes through the compressor in EX1, and its EX1 value is a redundant pair.
The resolved class (logic, shifts, SLT and SLTU, all W-forms, SLLI.UW) and the branches pass their two resolved
operands through EX1 unchanged, in the sum and carry rails, and are computed in EX2. ADDW and SUBW use the
compressor and the resolution adder, which then sign-extends from bit 31, so their EX1 value is not a usable
result. JAL, JALR and AUIPC need the PC, which the payload does not hold, and run outside the block.

Flags in the payload give a zero operand for x0 sources and for LUI, and the immediate for operand 2, so no physical
register has to hold zero and all 64 stay usable.


Stored-carry arithmetic
-----------------------

A redundant value is a pair of 64-bit vectors (S, C), read as S + C modulo 2^64. Each digit position *i* holds
S[i] + C[i], so a digit takes the values 0, 1 or 2. This is the binary stored-carry number system with the encoding
in which a digit is the sum of its two bits, as in RISC-V3: A RISC-V Compatible CPU With a Data Path Based on
Redundant Number Systems, section II.A (Number representations and encodings). A resolved value is the pair (V, 0),
so every register-file, EX2 and load source is a valid redundant value at no cost.

Addition. The EX1 stage adds two redundant operands, four vectors, with a row of 4:2 compressors. The result is again
a pair, and no carry travels more than one digit position, so the delay does not depend on the word length. The
same article shows this carry-save adder structure in section II.B (Basic arithmetic circuits (adders)).
Computer arithmetic and hardware: "off the shelf" versus "custom hardware", section 3.2.2 (The FP multiplier),
describes the 4:2 compressor as a cell and notes that its inputs are not equally fast, so the rails that arrive
last, after the shift and the inversion, go to its faster inputs.

Normalization. Redundant addition can produce digits above the word, and the RISC-V3 article, section II.D
(Consecutive additions and normalization), keeps guard digits and condenses them after each add in constant time.
We need less. RV64I arithmetic wraps modulo 2^64, and every consumer of a pair reads it modulo 2^64, so the
compressor simply drops every carry out of digit 63. The result fits in 64 digits, is exact modulo 2^64, and the
normalization costs nothing in time.

Subtraction. For a - b with b = (S, C), we use -b = ~S + 1 + ~C + 1. The compressor takes ~S and ~C, and the +2
enters at the two free carry inputs of digit 0. The RISC-V3 article derives the same negation in section II.B.

Small left shifts. SH1ADD, SH2ADD and SH3ADD shift operand 1 by 1 to 3 before compression. Shifting both rails
shifts their sum, and modulo 2^64 the digits shifted out are simply lost, so the shift is exact and costs one 4:1
select. The RISC-V3 article, section III.A (Impact on instructions), makes the same case for shifts of up to three.

What stays resolved. Sign, comparison and bit-wise operations need the binary value, which a pair gives only after
a carry-propagate addition (RISC-V3 article, section III.A). The same holds for zero and sign extension.
``zext32(S + C)`` is not ``zext32(S) + zext32(C)``, because the carry out of bit 31 of S + C depends on all 32 low
digits, so extending a pair takes a 32-bit carry chain and is not constant time. Operand 1 of the .UW forms, both
operands of the resolved class, and the W-form results therefore use resolved values. An operand that needs a
resolved value takes the sum rail of its source alone, which is the value for every source except an EX1 register.
Computer arithmetic and hardware: "off the shelf" versus "custom hardware", section 2.2 (Floating-point operators
and performance), names the integer subtract as the path that sets the cycle of a processor, which is the path that
this arrangement takes out of the dependent-add loop.

Resolution. EX2 adds S + C with a 64-bit carry-propagate adder. Every result leaves the block and enters the
register file resolved.


Operand sources
---------------

Each operand selects one of 2L+3 sources. Code 0 is the lane's own RR register, 1 to L the EX1 registers, L+1 to
2L the EX2 registers, and 2L+1 and 2L+2 the two load registers. For a producer whose EX1 cycle is *t* and a consumer
whose EX1 cycle is *u*:

===============================================  ======================  ========================================
Source                                           Holds the value at      Condition
===============================================  ======================  ========================================
EX1 register of the producer's lane              *u* = *t*\ +1           add-class producer, consumer operand
                                                                         that accepts a pair
EX2 register of the producer's lane              *u* = *t*\ +2           any producer
register file (code 0)                           *u* >= *t*\ +3          write-through at *u* = *t*\ +3
load register, load on the port in cycle *n*     *u* = *n*\ +1
register file after that load                    *u* >= *n*\ +2          write-through at *u* = *n*\ +2
===============================================  ======================  ========================================

So dependent adds issue on consecutive cycles, and every other dependency waits two cycles. The RR, EX1, EX2 and
load registers load only on a valid operation and otherwise keep their value. A source that does not hold the
operand gives what it holds, as the interface document states.


Register file
-------------

The register file holds 64 registers of 64 bits in flops. The 2L read ports are read in RR, two per lane, through
64:1 selects. The L+2 write ports are written in WB by the lanes and by the load registers. When writers meet on
one register, the priority is load 1, load 0, lane L-1 down to lane 0, and the read ports see the same winner by
write-through. Each register has its own clock gate, enabled by any write to it. The register file is not reset.


Payload store
-------------

Each lane has two ``fakeregfile_32x46`` macros, written at dispatch and read at issue, with ``rclk`` and ``wclk``
both on the lane's gated payload clock and ``wmask`` all ones. Their clock gate opens only for an accepted dispatch
or issue. A dispatch on the port in cycle *n* writes at the end of *n*\ +1, and an issue in cycle *m* reads at the
end of *m*\ +1. When both name one entry at the same edge, the macro returns the old word.

The wrapper carries our own simulation model of the macro, used by every simulation and named in the sign-off
configuration. It overwrites the masked bits, registers the read, gives an unknown word after an edge without a
read enable, and returns the old word for a read of an entry written at the same edge.


Lane enables
------------

A lane enable is a power control. Software changes it only while the scheduler keeps the lane idle, with the
sequences that the interface document gives. A disabled lane drops dispatch and issue requests at its port
registers. Operations already accepted drain, and the lane's clocks then stop because no valid bit is set. Each
enable bit crosses into ``clk`` through its own two-flop synchronizer, which no reset clears, so a core reset leaves
the lanes as the APB block has them. STATUS reports the enables as the core sees them, synchronized back into
``pclk``, and software waits for that before it dispatches to a lane it has enabled.


APB block and counters
----------------------

The APB block is an APB3 completer on ``pclk`` with CONTROL, STATUS, CONFIG and 3L+2 counters of 48 bits (three per
lane, then load writebacks and cycles). Its inputs are registered at the pins, and it serves an access when the
registered PSEL and PENABLE are both high, so it never depends on having seen the setup phase. PREADY is low while
the block is in reset, which lets an access that started just after reset wait and then be served exactly once.

The counters live in the ``clk`` domain. A low-half read copies all 48 bits of one counter into the core's hold
register, and the APB side captures them into its read register. A high-half read returns the held upper bits
without crossing, so the two halves of one read belong together. A low-half write goes to a ``pclk`` staging
register, and a high-half write sends all 48 bits across as a preset. A preset wins over an event in the same cycle.

Each copy or preset is one four-phase handshake. The APB side holds the command, the counter index and the preset
value in ``pclk`` flops, then raises a request. The core synchronizes the request in two flops, acts once on its
rising edge, and raises an acknowledge, which the APB side synchronizes in two flops before it captures the hold
register and ends the access. The request then falls, the acknowledge follows, and the APB side starts no new
request until it sees the acknowledge low. The command and data buses are stable whenever the other side samples
them, so they cross without synchronizers, and their paths are bounded by a maximum delay of one ``clk`` period
instead of being timed as synchronous paths.

The core side of the handshake, with its hold register, is reset only by the APB reset brought into ``clk`` through
its own synchronizer, never by ``rst_n``, so a core reset cannot tear a read in flight. A counter access that starts
while the synchronized core reset status is high ends with PSLVERR, decided once at the start.


Clocks, resets and modes
------------------------

``clk`` (0.851 ns) and ``pclk`` (4.0 ns) are asynchronous. Each reset is asserted and released on its own and enters
each domain that needs it through a two-flop synchronizer. Every other flop resets synchronously, because ASAP7 scan
flops have no asynchronous reset. While a domain is in reset its ports drop requests. The interface document gives
the first accepting cycle after each reset and what each reset alone does.

==========  ========================  ========================  =====================================
Mode        ``clk``                   ``pclk``                  Use
==========  ========================  ========================  =====================================
func        0.851 ns                  4.0 ns                    operation, ``scan_en`` = 0
shift       5.0 ns                    5.0 ns                    scan shift, ``scan_en`` = 1
==========  ========================  ========================  =====================================

Setup is timed at SS, and hold at SS and FF, with 5% OCV, setup uncertainty 25 ps and hold uncertainty 8 ps. There
are 17 scan chains, 16 on ``clk`` and one on ``pclk``, stitched in slice order after placement. Chains do not cross
domains, so no lockup latch is needed. ``scan_en`` reaches the scan-enable pins and clock-gate test enables through
buffers only.


Clock gating
------------

Clock gates are ASAP7 integrated clock-gate cells behind one wrapper, with the test enable on ``scan_en``. The
register-file entries, the pipeline data registers of each lane and the port data registers are gated by their
valid bits, and a disabled lane's gates stay closed. The pipeline valid bits are on the free clock.

A synchronous reset needs a clock edge. Every gate that feeds flops with a reset is therefore forced open while the
core reset is asserted, whatever the valid bits and lane enables say. Without that, a lane whose gates are closed
would keep random power-up valid bits and result data through a reset. The register file and the payload macros
have no reset, and their gates are not forced. In shift mode every gate is open.


Floorplan
---------

The outline is a rectangle 1.5 times as wide as it is tall, about 170 x 113 um (see Sizes and margins).

The datapath is bit-sliced. Slice *i* is a horizontal band of whole rows, five rows (1.35 um) in the estimate, with
bit 0 at the south and bit 63 at the top of the datapath. In every band, from west to east, lie:

#. the two load registers,
#. the 64 register-file columns with their write selects and read selects,
#. the RR operand registers,
#. for lanes 0 to 3 in turn, the bypass selects and the EX1 and EX2 registers,
#. the result port registers.

Every wire of the add loop then stays inside its band, except the compressor's one-bit carry into the next band. The
resolution adder, the shifter, the comparator and the register-file select lines run across the bands. A placement
script finds the register-file, bypass and pipeline flops by name after scan insertion, places each in its band in
bit order and fixes it. The remaining logic places freely. The rows south of bit 0 hold the APB block and the
counters.

The eight payload macros stand in one row along the north edge, without rotation. ASAP7 allows only R0, R180, MX and
MY, because fins and gates run in one direction. Each macro is 6.08 um wide and 16.8 um tall, with all its pins on
one long edge, which faces west in R0. The two macros of a lane form a pair, the western one in MY and the eastern
one in R0, so that their pin edges face each other across a pin channel that leads south into the bands. With 2 um
halos each macro takes 10.08 x 20.8 um, and the row is about 81 um wide and 21 um deep. The row stands over the RR
registers and the lanes, and the pin channels may widen if the router cannot escape them, which the 170 um edge
leaves room for.

===============  =====================================================================================
Edge             Pins
===============  =====================================================================================
north            ``dispatch_*`` and ``issue_*``, each lane's group above its macro pair
west             ``load_*``, data in bit order at the height of its slice, valids and tags at the north end
east             ``result_*``, data in bit order at the height of its slice, other fields at the north end
south            ``apb_*``, ``scan_*``, ``rst_n``, ``pclk``, ``presetn``
south-west       ``clk``, from the core's clock spine
===============  =====================================================================================

The clock enters at the south-west corner, farthest from the macros and the east result flops. The tree builder
builds one balanced tree from that port, with each clock gate placed at the centre of the registers that it drives,
the root levels on M5 to M7 under a non-default rule, and clock wire RC taken from M5. We do not start with a
hand-built trunk, because the tree builder does not balance gated branches below a trunk that it did not build.


Power grid
----------

=========  ==========  ====================================================================
Layer      Direction   Use
=========  ==========  ====================================================================
M1, M2     horizontal  followpins on every row
M5         vertical    straps over the core, and the macro grid joining the macros' M4 pins
M6         horizontal  straps
M7         vertical    straps that join M6 to M8
M8         horizontal  straps
M9         vertical    straps that are the block's supply pins
=========  ==========  ====================================================================

M6 and M8 both run horizontally, so without M7 straps they would meet only where straps happen to overlap, and the
cells and macros would have no path to the M9 pins. Unrotated macros keep their M4 supply pins horizontal, across the
vertical M5 straps. Signals route on M1 to M7, with the router starting at M2, and M8 and M9 carry power only.


Sizes and margins
-----------------

Core area (estimate). With the don't-use list and scan flops, L = 4 gives about 74,000 synthesized cells of about
9,900 um2 (read selects 2,420, write selects 1,790, register-file flops 1,490, other flops 1,190, the rest about
3,000). The eight macros add 8 x 6.08 x 16.8 = 817 um2. At 56% utilization the core needs
(9,900 + 817) / 0.56 = 19,100 um2, and a 1.5:1 rectangle of that area is 169 x 113 um. We round to 170 x 113 um,
which is 420 rows of 0.27 um. The first synthesis resets these figures.

Band height (estimate). 64 bands of five rows take 320 rows (86.4 um). The macro row takes 77 rows (20.8 um),
which leaves 23 rows (6.2 um) at the south for the APB block and counters. A band of 1.35 x 170 um holds about
230 um2. The datapath's share of the cell area, about 8,900 um2, gives about 139 um2 per band, or 61% in the bands,
somewhat above the average, while the free logic around them sits lower.

Timing budgets at SS, LVT (estimates). The usable period is 851 - 25 = 826 ps.

========  ===========  ======================================================================  ========
Stage     Budget (ps)  Path                                                                    Margin
========  ===========  ======================================================================  ========
PL        about 450    macro clock-to-output 240, wire to the register file, decode, setup     about 375
RR        about 715    PL register to RR register through the register-file read               about 110
EX1       about 570    EX1 register to EX1 register, the dependent-add loop                    about 255
EX2       about 640    resolution adder or 64-bit shifter, result select, setup                about 185
========  ===========  ======================================================================  ========

The RR path is lane 3, operand 1, into bit 0, the farthest read:

==========================================================  ===========
Element                                                     ps
==========================================================  ===========
PL register, zero and immediate select, wire to decoders    125
tag decode                                                  98
select line across 64 bands                                 137
64:1 read and gather east                                   259
write-through select                                        30
setup                                                       32
5% OCV                                                      34
total                                                       715
==========================================================  ===========

Without PL, the macro's 240 ps and 72 ps of tag wire take the place of the first line, and the path reaches
868 ps, about 910 ps with OCV, some 85 ps over the usable period. All-SLVT would close it only with about a quarter
of the cells in SLVT.

The EX1 loop is the dependent add:

==========================================================  ===========
Element                                                     ps
==========================================================  ===========
EX1 register clock-to-output                                50
broadcast to eight operands across four lanes               130
11:1 sum-rail select (5:1 on the carry rail)                100
shift by 0 to 3                                             45
inversion for subtract                                      25
4:2 compressor                                              140
EX1 input select (pair or pass-through)                     20
setup                                                       35
5% OCV                                                      27
total                                                       572
==========================================================  ===========

SLVT is kept for the add loop and the RR read, within the specification's 35% of cells. The macros need 50 ps of
hold on every input at every corner, about two buffers per input at FF.

Port budgets. The outside takes the specification's share of each period, and the block gets the rest less
uncertainty. Port registers sit at their edge, so each uses a small part of its share.

==============  ==========  ================  ================
Port            Share       Outside (ps)      Inside (ps)
==============  ==========  ================  ================
``issue_*``     40% in      340               486
``dispatch_*``  50% in      426               400
``load_*``      55% in      468               358
``result_*``    50% out     426               400
``apb_*``       40% in/out  1,600             2,375
==============  ==========  ================  ================

Port registers must lie within 30 ps of the mean clock arrival, since budgets count from it.

Clock insertion and skew (estimates). The limits are 380 ps insertion and 60 ps skew in both modes at both corners.
From the corner to the centre is about 85 + 57 = 142 um, about 70 ps of buffered M5 wire before the tree branches.
Four to five buffer levels over the half-outline take about 200 ps, and the clock gate and the leaf net about 80 ps,
so we expect about 350 ps, with about 30 ps to spare. About 90 clock gates sit in the tree (64 register-file entries,
the lane pipeline and port registers). Skew between the two ends of the add loop stays small because both ends lie
in one band, and the loop's 255 ps margin covers the full 60 ps.

IR drop. The limit is 3% of the supply per rail, about 19 mV at 0.63 V. The block is one level, so all of it is the
block's share, and the chip's grid above M9 needs its own. Each macro draws 2.0 mW, about 3.2 mA. We plan half of
the drop for the followpins and the via stacks up to M5 and half for the straps from M5 to M9. The workload run's
activity gives the logic current.


Verification
------------

The specification and a SystemVerilog reference model come before the RTL. The self-checking testbench is written
from them. It acts as the scheduler, chooses legal source codes for every dependency distance, and compares every
result port transfer with the model bit for bit.

============================  ================================================================================
Run                           Content
============================  ================================================================================
``+test=workload``            sustained independent and dependent-add traffic, which prints
                              ``FIGURE ops_per_lane_cycle``, ``FIGURE dependent_adds_per_cycle`` and
                              ``FIGURE issue_to_result_cycles`` and gives the activity for power
``+test=random``              random operations, operands and source codes at legal distances
``+test=core_reset``          core reset alone in mid-traffic, and at each point of a counter handshake
``+test=apb_reset``           APB reset alone in mid-traffic, and an access right after it ends
``+test=power_up``            core reset with lane enables at 0 and random initial state
``+test=counters``            counter reads and presets across carries, in both half orders
``+test=collisions``          dispatch and issue of one entry, register-file write collisions, write-through
``+test=lane_enable``         both enable sequences in mid-traffic, and one broken sequence
``+test=zero_operand``        zero and immediate flags on a freshly reset block
============================  ================================================================================

The goals are at least 1.0 operation per lane per cycle, at least 1.0 dependent add per cycle, and at most 7 cycles
from issue to result. Every reset run also issues a request in exactly the first accepting cycle after the reset.


Status
------

RTL freeze has not been declared. Every size and timing figure above is an estimate until the first synthesis and
the first full pass of the flow replace it.
