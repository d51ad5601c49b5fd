Chinle-IEX specification
========================

Chinle-IEX is the integer execution cluster of one core of a 64-bit out-of-order server processor. It executes
RV64I integer operations and the Zba shift-adds in five ALU lanes, at one operation per lane per cycle, and runs a
chain of dependent adds at one add per cycle. To reach that at 1.175 GHz in ASAP7, adds keep their results in binary
stored-carry form, two bits per digit, and forward them unresolved to the next add. A resolution adder in each lane
gives the binary result one stage later. The block is closed flat, as one level, at the SS corner (0.63 V, 100 C)
with a 0.851 ns core clock.

What is seen at the ports and registers, with every timing and collision rule, is in the Chinle-IEX interface
document. This document explains how the block is built and derives its sizes and margins. Each measured figure
names the run that gave it, and the runs are listed in the run table (Runs). Figures marked as estimates come from
hand calculation or rest on the payload macro's typical-only timing view.


Units
-----

``NUM_LANES`` (``L``) sets the size. The specification accepts 2 to 5 lanes, and we build 5. Formulas below hold
for any ``L``, and the values in parentheses are those for ``L`` = 5.

==========================  =================================================================================
Unit                        Content
==========================  =================================================================================
payload store, per lane     two ``fakeregfile_32x46`` macros (1R1W, 32 x 46) behind a wrapper, 2L (10) in all,
                            holding 32 entries of 92 bits: operation and flags 10, immediate 32, three tags 18,
                            reorder index 8, and 24 spare bits written 0
register file               64 registers of 64 bits in flops, 2L (10) read ports, L+2 (7) write ports, one
                            clock gate per register, write-through to every read port
bypass                      2L (10) operand selects, the sum rail from 2L+3 (13) sources, the carry rail from
                            the L (5) EX1 sources
lane, L of them             PL and RR control, EX1 bypass select and 4:2 compressor, EX2 resolution adder and
                            ALU, WB and result port register
APB block                   ``pclk`` domain, lane enables, lane status, 3L+2 (17) event counters of 48 bits,
                            APB3 with wait states and PSLVERR
crossings                   two-flop synchronizers for the lane enables and each domain's reset status, and a
                            four-phase handshake for counter access
==========================  =================================================================================

The lane count comes from the first synthesis of the full RTL, which we sized against the specification's estimate
of about 85,000 placed cells (lane count record):

============  ==================  ===================
Lanes         Synthesized cells   Placed cells
============  ==================  ===================
3             42,979              not placed
4             58,676              67,723
5             70,341              82,985
============  ==================  ===================

Five lanes come within about 2,000 cells of the estimate, and four fall about 17,000 short.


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
2      PL     payload word captured in the PL register, register-file read tags predecoded beside the register
              file, source codes decoded to one-hot, flags force codes to 0
3      RR     register-file read of both tags with write-through of this cycle's writes, zero and immediate select,
              EX1 controls decoded, RR registers
4      EX1    bypass select of both operands (2L+3 sources, two rails), left shift by 0 to 3, inversion for
              subtract, 4:2 compression, EX1 register
5      EX2    resolution adder, logic, shifts, compares, branch condition, W-form sign extension, EX2 register
6      WB     EX2 register writes the register file and loads the result port register
7      port   result on ``result_*``
=====  =====  ===================================================================================================

Issue to result is 7 cycles, which is the specification's limit. The PL stage costs one of those cycles. We keep it
because the macro's clock-to-output (218 ps in its typical-only view, 240 ps with the 10% derate) leaves too little
of the RR cycle for the tag decode, the select broadcast over 64 bands and the 64:1 read with its wire back east.
Without PL that path was estimated at about 85 ps short at LVT (see Sizes and margins).

Operations fall into two classes. The add class (ADD, SUB, SH1ADD to SH3ADD, ADD.UW, SH1ADD.UW to SH3ADD.UW, and
through the flags ADDI, LUI, LI and MV) goes through the compressor in EX1, and its EX1 value is a redundant pair.
The resolved class (logic, shifts, SLT and SLTU, all W-forms, SLLI.UW) and the branches pass their two resolved
operands through EX1 unchanged, in the sum and carry rails, and are computed in EX2. ADDW and SUBW use the
compressor on resolved operands and the resolution adder, which then sign-extends from bit 31, so their EX1 value is
not a usable result. JAL, JALR and AUIPC need the PC, which the payload does not hold, and run outside the block.

Flags in the payload give a zero operand for x0 sources and for LUI, and the immediate for operand 2, so no physical
register has to hold zero and all 64 stay usable.


Stored-carry arithmetic
-----------------------

A redundant value is a pair of 64-bit vectors (S, C), read as S + C modulo 2^64. Each digit position *i* holds
S[i] + C[i], so a digit takes the values 0, 1 or 2. This is the binary stored-carry number system with the encoding
in which a digit is the sum of its two bits, as in RISC-V3: A RISC-V Compatible CPU With a Data Path Based on
Redundant Number Systems, section II.A (Number representations and encodings). A resolved value is the pair (V, 0),
so every register-file, EX2 and load source is a valid redundant value at no cost.

Addition. The EX1 stage adds two redundant operands, four vectors, with a 4:2 compressor built of two 3:2 levels.
The result is again a pair, and no carry travels more than one digit position, so the delay does not depend on the
word length. The same article shows this carry-save adder structure in section II.B (Basic arithmetic circuits
(adders)). Computer arithmetic and hardware: "off the shelf" versus "custom hardware", section 3.2.2 (The FP
multiplier), describes the 4:2 compressor as a cell and notes that its inputs are not equally fast. In ours the
inverted carry rail of operand 2 enters the second level, and the other three rails the first.

Normalization. Redundant addition can produce digits above the word, and the RISC-V3 article, section II.D
(Consecutive additions and normalization), keeps guard digits and condenses them after each add in constant time.
We need less. RV64I arithmetic wraps modulo 2^64, and every consumer of a pair reads it modulo 2^64, so the
compressor simply drops every carry out of digit 63. The result fits in 64 digits, is exact modulo 2^64, and the
normalization costs nothing in time.

Subtraction. For a - b with b = (S, C), we use -b = ~S + 1 + ~C + 1. The compressor takes ~S and ~C, and the +2
enters at the free bit-0 carry position of each 3:2 level. The RISC-V3 article derives the same negation in section
II.B.

Small left shifts. SH1ADD, SH2ADD and SH3ADD shift operand 1 by 1 to 3 before compression. Shifting both rails
shifts their sum, and modulo 2^64 the digits shifted out are simply lost, so the shift is exact and costs one 4:1
select. The RISC-V3 article, section III.A (Impact on instructions), makes the same case for shifts of up to three.
For the .UW forms the same select takes no bits from the upper half, which gives the zero extension.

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
register file resolved. One right barrel shifter of three radix-4 levels serves every shift, with the operand of a
left shift bit-reversed in EX1 and the result reversed back in EX2.


Operand sources
---------------

Each operand selects one of 2L+3 (13) sources with a 4-bit code. Codes above 2L+2 select nothing and give zero.

==========================  =============  ==========================================================
Code                        ``L`` = 5      Source
==========================  =============  ==========================================================
0                           0              the lane's own RR register (register file, zero or immediate)
1 to L                      1 to 5         EX1 register of lane code-1, both rails
L+1 to 2L                   6 to 10        EX2 register of lane code-L-1
2L+1, 2L+2                  11, 12         load register 0, 1
above 2L+2                  13 to 15       zero
==========================  =============  ==========================================================

For a producer whose EX1 cycle is *t* and a consumer whose EX1 cycle is *u*:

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

The code is decoded to a one-hot select in PL and held in the RR register, so the EX1 bypass is a flat AND-OR over
the sources on each rail, with no decode or priority in the add loop. The carry rail select is cleared in RR for an
operand that needs a resolved value.


Register file
-------------

The register file holds 64 registers of 64 bits in flops. The 2L (10) read ports are read in RR, two per lane. The
L+2 (7) write ports are written in WB by the lanes and by the load registers. When writers meet on one register,
the priority is load 1, load 0, lane L-1 down to lane 0, and the read ports see the same winner by write-through.
Each register has its own clock gate, enabled by any write to it. The register file is not reset.

The read tags are predecoded in PL. Each read port's tag, taken from the payload word as it leaves the macro, is
split into two 3-to-8 one-hot groups, which are registered beside the register file (16 flops per port, 160 in
all). In RR each register's select is then one AND of two lines, and the 64:1 read is an AND-OR gather. The
write-through compare of each read port runs beside the array read, on the tag in the lane's PL register, and a
final 2:1 select takes the write value on a hit.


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

The APB block is an APB3 completer on ``pclk`` with CONTROL, STATUS, CONFIG and 3L+2 (17) counters of 48 bits
(three per lane, then load writebacks and cycles). Its inputs are registered at the pins, and it serves an access
when the registered PSEL and PENABLE are both high, so it never depends on having seen the setup phase. PREADY is
low while the block is in reset, which lets an access that started just after reset wait and then be served exactly
once. After PREADY the block waits for the registered PENABLE to fall before it serves another access. CONFIG holds
constants, ``NUM_LANES`` in [3:0] and the revision in [11:8] (0 in revision 0, 1 in revision 1).

The counters live in the ``clk`` domain. Each event is registered once at the counters, which sit together while
their sources are spread over the block, so every counter sees its events one cycle late. A
preset and an event that reach one counter at the same edge give the preset value.

In revision 0 each counter loads the 48-bit sum of its count and the edge's increment, and wraps. In revision 1 the
sum is 49 bits wide and its carry out selects all ones, so the counter stops at 2^48-1. The count is at most 2^48-1
and the increment at most 2, so the carry is exactly the overflow, and no compare is needed. The clock gate enable
is the same in both revisions, so a counter at its limit still takes the clock for each event and loads all ones
again.

Only two kinds of counter access cross into ``clk``. A low-half read copies all 48 bits of one counter into the
core's hold register, and the APB side captures them into its read register. A high-half write sends the 16 written
bits and the 32 bits of a ``pclk`` staging register across as a preset. The other two are served at once, like
CONTROL: a high-half read returns the upper bits of the read register, so the two halves of one read belong
together, and a low-half write fills the staging register.

Each copy or preset is one four-phase handshake. The APB side holds the command, the counter index and the preset
value in ``pclk`` flops, waits until it sees the previous acknowledge low, and raises a request. The core
synchronizes the request in two flops, acts once on its rising edge, and raises an acknowledge, which the APB side
synchronizes in two flops before it captures the hold register and ends the access. The request then falls and the
acknowledge follows. The command and data buses are stable whenever the other side samples them, so they cross
without synchronizers, and their paths are bounded by a maximum delay of one ``clk`` period instead of being timed
as synchronous paths. With the functional clocks the acknowledge returns within four ``clk`` cycles, less than one
``pclk`` period, so a crossing access always ends in the same ``pclk`` cycle (the interface document gives it).

The core side of the handshake, with its hold register, is reset only by the APB reset brought into ``clk``
through its own synchronizer, never by ``rst_n``, so a core reset cannot tear a read in flight. While that reset
holds the core side, it ignores requests, because the APB block can still raise one from an abandoned access in the
``pclk`` cycles before its own reset takes hold. A counter access that starts while the synchronized core reset
status is high ends with PSLVERR, decided at the start. That status is two to three ``pclk`` cycles late, so the core
side also records, in one more bit of the hold register, whether the core was in reset when it took the request.
The APB side reads that bit behind the synchronized acknowledge like the rest of the hold register, and ends such an
access with PSLVERR, ``apb_prdata`` 0 and the read register unchanged. A refused preset has no effect, since the
reset clears the counter, and no port accepts a transfer while the logic behind it is in reset. Revision 0 lacks
the bit, and there a preset that reaches the core in reset is lost while the access completes without error.


Clocks, resets and modes
------------------------

``clk`` (0.851 ns) and ``pclk`` (4.0 ns) are asynchronous. Each reset is asserted and released on its own and enters
each domain that needs it through a two-flop synchronizer, and each must be held low for at least two cycles of its
own clock. Every other flop resets synchronously, because ASAP7 scan flops have no asynchronous reset. While a
domain is in reset its ports drop requests. The interface document gives the first accepting cycle after each reset
and what each reset alone does.

==========  ========================  ========================  =====================================
Mode        ``clk``                   ``pclk``                  Use
==========  ========================  ========================  =====================================
func        0.851 ns                  4.0 ns                    operation, ``scan_en`` = 0
shift       5.0 ns                    5.0 ns                    scan shift, ``scan_en`` = 1
==========  ========================  ========================  =====================================

Setup is timed at SS, and hold at SS and FF, with 5% OCV, setup uncertainty 25 ps and hold uncertainty 8 ps. The
macro's delays take a further 10% either way, because its timing view is typical only. ``scan_en`` reaches the
scan-enable pins and clock-gate test enables through buffers only. The resets, the synchronizer inputs, the counter
command and preset words and the hold register are bounded by one ``clk`` period (one shift period in shift mode)
and have no hold check.


Clock gating
------------

Clock gates are ASAP7 integrated clock-gate cells behind one wrapper, with the test enable on ``scan_en``. The
register-file entries, the read-tag predecode, the pipeline data registers of each lane, the port data registers and
the counters are gated by their valid bits or events, and a disabled lane's gates stay closed. The pipeline valid
bits and the cycle counter are on the free clock.

Two registers of each lane have a finer gate, because the power report of release 1.0 showed them loading on every
valid cycle while few operations read them. The EX1 shift register (shift operand, fill and the three distance
digits, 77 flops) loads only for a shift, since EX2 masks the shifter's result for every other operation. The PL
immediate (32 flops) loads only for an operation that takes it as operand 2, the only case in which RR reads it.

A synchronous reset needs a clock edge. Every gate that feeds flops with a reset, which are the result port
registers and the counters, is therefore forced open while the core reset is asserted, whatever the valid bits and
lane enables say. Without that, a lane whose gates are closed would keep random power-up result data through a
reset. The register file and the payload macros have no reset, and their gates are not forced. In shift mode every
gate is open.


Floorplan
---------

The outline is computed from the synthesized netlist before the floorplan is made. The floorplan record's run gave
a core of 181.494 x 121.230 um (449 rows, 1.497 to 1) inside a die of 185.814 x 125.550 um. Sizes and margins
derives it. Release 1.0's netlist gave a core of 181.926 x 121.500 um (3,369 sites by 450 rows) in a die of
186.246 x 125.820 um, and its abstract went to the core's integration. From release 1.1 on, that core size is a
setting of the flow, so the outline, pins and supply straps stay while the netlist's area moves. The start
utilization then follows the netlist and must stay within a point of 56%.

The datapath is bit-sliced. Slice *i* is a horizontal band of five rows (1.35 um), with bit 0 at the south and bit
63 at the top. The 64 bands span y = 15.93 to 102.33 um, measured from the die's south-west corner. The 51 spare
rows south of them are meant for the APB block and the counters, and the macro row lies north of them. The APB
block and the counters are not fenced, and in the floorplan record's run placement put the counters in the free
rows west of the macro row instead.

Within the bands, a placement script finds the datapath flops by name after scan insertion, places each in the band
of its bit and fixes it, with every flop of one column at about the same x. The five column groups run from west to
east, each as wide as its share of the area of its flops and of the logic that feeds them, and at least as wide as
its columns side by side. The figures are those of the floorplan record's run.

===============  =======  ===================================================  ==========  ==========  =========
Group            Columns  Flops per band                                       Area (um2)  Width (um)  West (um)
===============  =======  ===================================================  ==========  ==========  =========
load             2        both load registers                                  46.7        2.74        3.16
register file    64       one bit of every register                            3,478.5     87.61       5.90
operands         2L (10)  both RR operand registers of every lane              3,453.1     47.44       93.51
lanes            4L (20)  EX1 sum, EX1 carry, EX1 shift operand and EX2 of     2,537.2     34.86       140.95
                          each lane, lane 0 westmost
results          L (5)    every lane's result port register                    152.4       6.84        175.81
===============  =======  ===================================================  ==========  ==========  =========

That fixes 6,464 flops. The bypass selects, the compressors, the EX2 logic and the register-file read gathers place
freely between the columns. Every wire of the add loop then stays near its band, except the compressor's one-bit
carry into the next band. The resolution adder, the shifter, the comparator and the register-file select lines run
across the bands.

The ten payload macros stand upright in one row in the north-east corner, two per lane with lane 0 westmost. ASAP7
allows only R0, R180, MX and MY, because fins and gates run in one direction. Each macro is 6.08 um wide and 16.8 um
tall, with all its pins on one long edge, which faces west in R0. The two macros of a lane form a pair, the western
one in MY and the eastern one in R0, so that their pin edges face each other across a pin channel that leads south.
With 2 um halos each macro takes a box of 10.08 x 20.8 um, and the row is 10 x 10.08 = 100.8 um wide, from
x = 82.85 um to the core's east edge at 183.65 um. The macros stand at y = 104.35 to 121.15 um.

The row lies north of the east end of the register file and of the operand, lane and result groups. It cannot stand
over each lane's own columns, because the lane group is only 34.9 um wide. West of the row the same 78 rows, about
80.7 x 21.1 um, are open to free logic.

Pins lie on M4 on the west and east edges and on M5 on the north and south edges, four tracks (0.192 um) apart
unless placed by band.

======  ===================================================================================  =========
Edge    Pins                                                                                 Count
======  ===================================================================================  =========
north   ``issue_*`` and ``dispatch_*``, 88 per lane, each lane's group centered over its      88L (440)
        macro pair
west    ``load_data``, two per band at a third and two thirds of its height, then            142
        ``load_valid`` and ``load_tag`` above the bands
east    ``result_data``, L per band evenly spaced, then the other ``result_*`` fields        81L (405)
        above the bands, lane by lane
south   ``clk`` 0.5 um from the core's west edge, then ``rst_n``, ``scan_en``, the scan      120
        pins, ``presetn``, ``pclk`` and the APB pins
======  ===================================================================================  =========

The 1,107 pins (``L`` = 5) were all placed in the floorplan record's run.


Clock tree
----------

The clock enters at the south-west corner, farthest from the macros and the east result flops. The tree builder
builds one balanced tree for each clock from its port, with LVT buffers of drive 4, 8 and 12 and a drive-12 root,
aiming at 40 ps skew. Before it runs, each clock gate is moved to the mean position of the clock pins that it
drives, so that its branch reaches them in about the same time, and clock wires are estimated with M5's resistance,
on which the trunks run. The register-file gates drive columns that span all 64 bands, which puts them halfway up.

After the tree, every net of the buffer tree above the clock gates that drives no register takes a non-default rule
of double spacing, which halves the trunk's coupling. Its width stays the layer's own, because the kit's width
tables on M2 to M7 allow no width between one and five times the least and the router drops a wider rule. These
root nets route on M5 to M7. The constraints are then read again, because the port budgets count from the tree's
mean arrival, and setup and hold are repaired at both corners with 5 ps of hold margin. We do not start with a
hand-built trunk, because the tree builder does not balance gated branches below a trunk that it did not build.

The hold margin is the largest difference that we measured between the flow's hold slack and sign-off's on one routed
layout, over the endpoints within 40 ps of a miss (power record, Hold buffers). Hold repair may use the kit's delay
cells (HB1 to HB4), which the platform otherwise bars, because they give a buffer's delay at a fifth of its internal
energy. In the ECO on the routed layout, flops with over 20 ps of setup slack on their input and output take the RVT
twin, and cells on paths with setup slack are sized down or moved to a higher threshold voltage, keeping 5 ps.

The first routed run moved 132 clock gates and gave the root rule to 68 nets. Its tree figures, from the layout
tool's timing with extracted parasitics, are the same in both modes:

======  =====  ==============  =========  ===================  ===================  ==============
Corner  Clock  Insertion (ps)  Skew (ps)  Macro clocks (ps)    Port registers       From mean (ps)
======  =====  ==============  =========  ===================  ===================  ==============
SS      clk    344.0           34.7       291 to 308           1,016                15.9
SS      pclk   164.2           2.8        none                 83                   1.2
FF      clk    203.1           20.4       174 to 184           1,016                7.6
FF      pclk   90.4            2.7        none                 83                   1.0
======  =====  ==============  =========  ===================  ===================  ==============

The last column is the largest distance of a port register from the mean arrival, which must stay within 30 ps.
The limits are 380 ps insertion and 60 ps skew.


Power grid
----------

=========  ==========  ==========  ==========  ==========================================================
Layer      Direction   Width (um)  Pitch (um)  Use
=========  ==========  ==========  ==========  ==========================================================
M1, M2     horizontal  0.018       row         followpins on every row
M5         vertical    0.12        2.7         straps over the core
M6         horizontal  0.288       5.4         straps over the core
M7         vertical    0.544       10.8        straps over the core that join M6 to M8
M5         vertical    0.12        0.96        macro grid over each macro, across its M4 pins
M6         horizontal  0.288       2.7         macro grid over each macro
M7         vertical    0.544       5.4         macro grid over each macro, joined to M8
M8         horizontal  1.6         5.4         straps
M9         vertical    1.6         10.8        straps that are the block's supply pins, 17 a rail
=========  ==========  ==========  ==========  ==========================================================

Each pitch holds one VDD and one VSS strap. M6 and M8 both run horizontally, so without M7 straps they would meet
only where straps happen to overlap, and the cells and macros would have no path to the M9 pins. The via cuts from M6
to M7 and from M8 to M9 use wider pitches than the defaults (0.078 and 0.114 um) to keep the cuts at the kit's
spacing. Upright macros keep their M4 supply pins horizontal, across the vertical M5 straps.

The ten macros draw about a fifth of the block's power from a tenth of its area, so they have a grid of their own
from M5 to M7, and the core's M6 and M7 are left out over them. M8 and M9 carry no signals and are twice as dense as
M7, so that each M7 strap reaches an M8 strap of its net within 5.4 um and has a pair of M9 pins beside it. Signals
route on M2 to M7, with M1 left to the cells' pins.


Scan
----

The 9,402 flops become scan flops after the floorplan. After global placement they are stitched into 17 chains in
slice order, by band from the south, snaking west to east and back. Chains 0 to 15 take the 9,227 ``clk`` flops in
equal parts of 576 or 577, and chain 16 takes the 175 ``pclk`` flops, so no chain crosses domains and no lockup
latch is needed. No chain ends on the first stage of a synchronizer. Each scan port has a buffer. The scan flops have
only an inverted output, so the chain data inverts at every flop. ``scan_en`` reaches the flops through a buffer tree
built from their places, with at most 24 sinks a leaf buffer, 16 a buffer above the leaves and 4 further up to one
root buffer on the port (555 buffers in five levels). These figures are from the release run. The payload contents
are lost in scan test.


Sizes and margins
-----------------

Outline. The outline script counts each flop at the area of its scan twin. The floorplan record's netlist gives
11,298.1 um2 of cells and 10 x 6.08 x 16.8 = 1,021.4 um2 of macros. At the specification's 56% utilization the core
needs (11,298.1 + 1,021.4) / 0.56 = 21,999 um2. A 1.5:1 rectangle of that area is 121.1 um tall, which rounds up
to 449 rows of 0.27 um (121.230 um), and the width rounds up to 3,361 sites of 0.054 um (181.494 um). The core is
22,002.5 um2 at 56.0%. The die adds 2 um on each side for the pins, rounded up to eight rows (2.16 um).

Rows. The macro row needs 16.8 + 2 x 2 = 20.8 um, which is 78 rows. The bands take the rest less at least eight
south rows, (449 - 78 - 8) / 64 = 5 rows each, rounded down, so 320 rows. That leaves 51 rows (13.77 um) at the
south. A band of 1.35 x 181.5 um holds 245 um2. The five column groups with the logic that feeds them come to
9,668 um2, or 151 um2 per band, about 62% of a band, against 56% overall.

Placement and routing. The floorplan record's run reached WNS +32.5 ps, TNS 0 and worst hold +8.7 ps after
placement. Its congestion estimate showed vertical stripes at x = 60 to 90 um, where the east end of the
register-file columns meets the operand columns and the ten read ports gather. The first routed run continued the
five-lane placement of the lane count record, whose outline was 182.1 x 121.5 um. After the ECO stage it had
92,589 cells of 14,063.9 um2 (63.6% of the core) and no router violations. SLVT cells were 8.8% after routing,
within the specification's 35%.

Timing budgets at SS, LVT. The usable period is 851 - 25 = 826 ps. The estimates and their margins, in ps, were
made for four lanes before synthesis. The measured slacks are the layout tool's, after placement in the repair
record's five-lane run, and after routing, with extracted parasitics, in the first routed run.

========  ======================================================  ========  ========  ========  ===========
Stage     Path                                                    Estimate  Margin    Placed    Routed
========  ======================================================  ========  ========  ========  ===========
PL        macro clock-to-output 240, wire to the register file,   450       375       not       above +26.2
          decode, setup                                                               reported
RR        PL register to RR register through the register-file    715       110       +46.9     +23.7
          read
EX1       EX1 register to EX1 register, the dependent-add loop    570       255       +84.0     above +26.2
EX2       resolution adder or shifter, result select, setup       640       185       +23.2     above +26.2
========  ======================================================  ========  ========  ========  ===========

After routing, the five worst setup endpoints are RR operand registers (+23.7 to +26.2 ps), so every other stage
has more. The worst path runs from the predecode register of read port 7 to bit 16 of lane 3's operand 2. Hold is
+31.2 ps at SS and +11.9 ps at FF, and setup at FF is +183.0 ps. TNS is 0 at both corners. These are estimates
until sign-off reports its own figures, and every path through a macro rests on its typical-only view.

The RR estimate is for lane 3, operand 1, into bit 0, the farthest read, with four lanes:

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
of the cells in SLVT. The predecode in PL then took the tag decode off the RR path.

The EX1 estimate is the dependent add with four lanes:

==========================================================  ===========
Element                                                     ps
==========================================================  ===========
EX1 register clock-to-output                                50
broadcast to eight operands across four lanes               130
11:1 sum-rail select                                        100
shift by 0 to 3                                             45
inversion for subtract                                      25
4:2 compressor                                              140
EX1 input select (pair or pass-through)                     20
setup                                                       35
5% OCV                                                      27
total                                                       572
==========================================================  ===========

Five lanes broadcast to ten operands and select among 13 sources, and the placed run still left the loop 84.0 ps.
The macros need 50 ps of hold on every input at every corner, about two buffers per input at FF.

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

Budgets count from the mean clock arrival at the registers (see Clock tree).

Clock insertion and skew. The estimate was about 70 ps of buffered M5 wire from the corner to the centre (about
142 um), about 200 ps over four to five buffer levels, and about 80 ps for the clock gate and the leaf net, so about
350 ps. The first routed run measured a little less (see Clock tree). Both ends of the add loop lie in one band, so
the loop's margin is not spent on skew between distant registers.

IR drop. The limit is 3% of the supply per rail, which the sign-off analysis takes at 0.7 V and TT, so 21 mV. The
block is one level, so all of it is the block's share, and the chip's grid above M9 needs its own. The sign-off
power and IR runs take each macro at 6.8 mW, about 9.7 mA: the 4.8 mW of its typical Liberty (4.6 mW internal,
0.13 mW leakage) and the 2.0 mW that the specification's limits add to it. Against a macro of 2.0 mW alone, the IR
figures are therefore conservative. With the workload run's activity, the first grid gave 27.0 mV (3.86%) on VDD at a
payload macro. The macro grid and the denser M8 and M9 above took that to 7.6 mV (1.08%) on VDD and 9.3 mV (1.32%)
on VSS in the release 1.0 run. The macro's power is not a model's, so these are estimates.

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
``+test=core_reset``          core reset alone in mid-traffic, and at each point of a counter handshake. In
                              revision 1 it then runs counter presets and low-half reads of an idle counter
                              that start from 14 ``clk`` cycles before edge A2 of a long core reset to 16
                              after it, and against two-cycle core resets with the request taken from two
                              edges before A2 to two after E1, expecting PSLVERR wherever the core takes the
                              request in reset and afterwards the count and the read register unchanged
                              (``+test=counter_reset`` runs these trials alone)
``+test=apb_reset``           APB reset alone in mid-traffic, an access right after it ends, and resets of the
                              minimum two edges in each cycle of a counter preset and of a counter read; after
                              each reset of a preset, the high half written again alone presets ``{H, 0}``
``+test=power_up``            core reset with lane enables at 0 and random initial state
``+test=counters``            counter reads and presets across carries, in both half orders, and presets of
                              counters that have long seen no event
``+test=collisions``          dispatch and issue of one entry, register-file write collisions, write-through
``+test=lane_enable``         both enable sequences in mid-traffic, and one broken sequence
``+test=zero_operand``        zero and immediate flags on a freshly reset block
``+test=handshake_reset``     APB resets released at swept phases against ``clk`` while a counter preset request
                              is up, before and after the core side takes it
============================  ================================================================================

The goals are at least 1.0 operation per lane per cycle, at least 1.0 dependent add per cycle, and at most 7 cycles
from issue to result. Every reset run also issues a request in exactly the first accepting cycle after the reset.

The sign-off command draws 30 mutants over all modules and 20 more in control logic. In its mutant run on the bench
of commit f918583, the bench caught all 30 and 19 of the 20. Survivor 96 of the earlier runs, which holds the core
side's request arm at 1, is caught by ``+test=handshake_reset``. That run releases ``presetn`` 0.1 to 1.3 ns after a
rising ``pclk`` edge, so that the core side leaves its reset while a preset request is still up with its write bit
set. A preset whose request left while the core side was in reset must not land, and one that the core side took
before its reset must land only once, which a later copy of the cycle counter shows. The mutant lands the first and
repeats the second.

Survivor 94 inverts the state match of the read register's upper bits, so that the APB side loads them from the hold
register while the synchronized acknowledge is high in every state except REQUEST, instead of in REQUEST. That gives
another value only if the hold register changes, or an APB reset clears the read register, while the synchronized
acknowledge is high outside REQUEST. Neither can happen with the specified clocks and a ``presetn`` that stays low
for its two ``pclk`` cycles. The hold register loads only for a new request, which the APB side raises only after it
has seen the acknowledge low. An APB reset clears the acknowledge on the core side within three ``clk`` cycles of
its fall, several ``pclk`` edges before the APB side leaves reset, and the core side does not raise it again before
the APB side sends a new request. It would take a core clock slower than the APB clock for the acknowledge to
outlast the APB side's reset. No run can catch the mutant, and we list it as a survivor that no test reaches. This
rests on the reasoning above, and we have not proved it formally.


Revision 1
----------

Revision 1 (release 1.2) is a functional ECO of release 1.1 (commit 6309cc8). Its counters stop at 2^48-1 instead
of wrapping, and CONFIG[11:8] reads 1 (Chinle-IEX interface, Counters at their limit). The cycle counter of
revision 0 wraps after about 66.5 hours at 1.175 GHz, and a profile read across the wrap gives a small count that
looks valid.

Release 1.1's RTL, model, bench and constraints stay as they are, so that make still rebuilds its database, and the
layout change is made as an ECO on its routed layout. The source change stands as patches in ``eco/``, for the
RTL, the reference model and the bench, and two more for the counter access in a core reset (APB block and
counters), which ``make rev1-sources`` applies to a copy under
``build/iex/rev1/src``. ``eco/design.json`` names the patched copies, and ``signoff/iex_rev1.toml`` signs revision
1 off against the same limits as release 1.1. The RTL change is the 49-bit sum and its select in the counter
module, the revision in CONFIG, and the hold register's top bit with the APB block's refusal of a request that the
core took in reset. The other register names, the clock gate enables and the pipeline are unchanged.

The revision 1 bench keeps every run of revision 0 with its stimulus. Where a run checks CONFIG or a count past
2^48-1, it expects revision 1's value, so ``+test=counters`` now sees its presets just below 2^48 end at 2^48-1.
The bench adds one run, because the sign-off command takes twelve at most:

``+test=saturation`` reads CONFIG and writes it (PSLVERR), then presets the issue counter of lane 1, the forward
counter of lane 3, the branch counter of lane 4, the load counter and the cycle counter near 2^48-1. Exact events
on idle lanes take each to 2^48-2 and then to 2^48-1, with an increment of 2 from 2^48-4 and from 2^48-2 on the
forward and load counters, and then go on at the limit by 1 and by 2. Each step is read in two halves and compared
exactly. The run then presets counters at the limit to new values, 2^48-1 and 2^48-2 among them, and counts on
from them, presets every counter to 2^48-5 and reads each at 2^48-1 in mid-traffic, presets a busy counter at the
limit in traffic, and finally applies a core reset in mid-traffic, after which every counter reads 0 and the cycle
counter counts again from 0.

The function sign-off of revision 1 with the fix of the counter access in a core reset, ``signoff run
signoff/iex_rev1.toml --only lock,design,bench,coverage,mutants`` at three threads, passed on commit d977865's
sources. The twelve runs end with ``BENCH PASS``. Lines are covered at 502 of 502 and branches at 122 of 123, the
one left being the arm of the ARM state that waits for the previous acknowledge, which the specified clocks never
reach. The bench caught 30 of 30 mutants and 19 of 20 in control logic. The survivor (96 in this draw) is the
inverted state match of the read register's upper bits described under Verification. The grade's function sign-off
gave the same figures. The bench of revision 0 still passes on release 1.1's sources.

The layout of revision 1 is release 1.1's with an ECO (``flow/eco_rev1.tcl``, recorded in the run records). The
patched RTL is synthesized with release 1.1's script and settings, and the fan-in cones of the registers that the
patch assigns, the 816 counter bits, the 32 read data bits, the error bit and the 16 read register bits, are taken
from that netlist, 3,407 cells, and the hold register's new top bit is added as a scan flop on the clock net and in
the chain of the bit beside it. The ECO adds them to the routed database, removes the 3,002 gates of the old cones
that are left without loads, places the new cells near their registers around start cells that stay put, repairs
them, routes what changed and fills.
``signoff/iex_rev1.toml`` freezes the ports, pins, pin order, outline, clock tree and placement of release 1.1's
layout, except the removed cells and the new register, and its goals allow no moved start cell and no more added
cells than the cones and the new register, 3,408.



Speed grade iex_1250
--------------------

The speed grade iex_1250 is revision 1 at 1,250 MHz, a core clock period of 800 ps. Its function, latency, outline,
pins and supply shapes are those of the 1,175 MHz part iex_rev1, so it takes that part's place in the core. The grade is closed
by implementation alone. Revision 1's patched sources are synthesized again for the shorter period and laid out by
the same flow in a build folder of its own (``make grade-NAME`` runs the target NAME on it). iex_rev1 stays the
1,175 MHz part.

The grade's functional constraints, ``constraints/iex_1250_func.sdc``, are those of the functional mode with
``clk`` at 800 ps. ``scripts/constraints/speed_grade.py`` writes them from the release's file, and ``make
check-grade-constraints`` fails if any other line differs. The APB clock, the shift mode, the uncertainties, the
OCV derates and every port share stay as they are, so each port budget in ps shrinks with the period:

==============  ==========  ================  ================
Port            Share       Outside (ps)      Inside (ps)
==============  ==========  ================  ================
``issue_*``     40% in      320               455
``dispatch_*``  50% in      400               375
``load_*``      55% in      440               335
``result_*``    50% out     400               375
``apb_*``       40% in/out  1,600             2,375
==============  ==========  ================  ================

Path classes. Release 1.2's sign-off timing of revision 1 at SS (release run of b031fae) had a worst setup slack of
+12.3 ps at 851 ps. The period and every timing exception bounded by one core period lose 51 ps at 800 ps, and
1,783 of the 20,334 setup endpoints had less slack than that. They fall into the classes below. The figure needed
is what each class's worst path must gain to meet 800 ps with the same uncertainty and OCV.

===================================================  ==========  ===========  ===========  ==========
Class (endpoints)                                    Endpoints   Worst slack  Under 51 ps  Needed
                                                                 at 851 (ps)               (ps)
===================================================  ==========  ===========  ===========  ==========
EX2 resolution into ``ex2_result``                   640         +12.3        162          38.7
register-file read into ``rr_operand1/2``            1,280       +12.8        576          38.2
counters, events and carry into ``value``            2,448       +15.5        433          35.5
EX1 loop into ``ex1_sum`` and ``ex1_carry``          1,280       +16.1        580          34.9
shift operand and branch outcome in EX1 and EX2      650         +27.1        14           23.9
register-file write into ``g_entry.value``           8,192       +43.5        17           7.5
counter copy ``hold_q`` (one core period)            144         +47.8        1            3.2
===================================================  ==========  ===========  ===========  ==========

How the grade buys them. The classes need 4 to 5% of their data paths, and the outline leaves about one point of
utilization, so neither a wider netlist nor a new floorplan is open.

- Synthesis at 800 ps. With the release's script and settings, synthesis of revision 1 for 800 ps gives 70,820
  cells of 11,501.0 um2 and meets the period by its own layout estimate with 7 ps to spare, against 71,415 cells of
  11,515.7 um2 and 1 ps to spare for 851 ps. The area is 0.1% smaller, so the start utilization stays at 56.0% in
  release 1.2's outline. SLVT is 7.0% of the synthesized cells, against 4.2%.
- Repair. Placement, the clock tree step, global routing and the ECO stage repair setup as in release 1.2, with
  the same margins, and take SLVT where a path needs it. The specification allows 35% of the cells.
- Power steps. Release 1.1's power steps all act by slack, so they stay everywhere: the workload's pricing of
  placement and repair, power recovery with a margin of 5 ps, and the RVT swap of flops with more than 20 ps on
  both sides. At 800 ps they find fewer cells with slack to spare. The power goal of 28.0 mW allows 26.7 mW for
  release 1.2's cells at the higher clock and 1.3 mW for faster cells.

Placed timing at SS with scan, clock gates, OCV and uncertainty decides whether this suffices before any routing:
it must be within about 5% of the period (40 ps).

The first layout run of the grade placed at +30.0 ps, so it went on with release 1.2's settings unchanged and met
every target: +9.4 ps of setup at SS in sign-off on the register-file read, 2.22% SLVT and 26.53 mW of
standard-cell power (``runs/grade.rst``).

Status
------

RTL freeze is declared at commit 4194943. The last RTL changes before it came from the design review of the five-lane
changes (cases C1 and C2), not from a run. Later RTL changes need a reason from a report, a review or a failing test.

The release run, ``make signoff`` on a clean checkout of commit 9c28270, ended with ``SIGNOFF PASS`` and every
project check passing, so the block is signed off (the run records give the figures).