Chinle-IEX interface
====================

Chinle-IEX executes integer operations for one out-of-order core in five ALU lanes. The scheduler writes
operation payloads into each lane's payload store at dispatch, issues them later by entry index with a source
code for each operand, and receives every result seven cycles after the issue. Loads write the register file
through two load ports. An APB3 register block on its own clock holds the lane enables and the event counters.
This document gives what is seen at the ports and registers, fully enough to verify the block from. The
specification (Chinle-IEX specification) explains how it is built.

It covers two revisions. Revision 1 differs from revision 0 only in CONFIG, which gives the revision, and in the
event counters, which stop at their limit instead of wrapping (see Counters at their limit). Releases 1.0 and 1.1
are revision 0, and release 1.2 is revision 1.

``L`` is the parameter ``NUM_LANES``, which is 5 in this design. Every field is a packed vector in lane-major
order, with lane 0 in the low bits, so field ``f`` of lane ``k`` with width ``w`` is ``f[w*k +: w]``. Load ports
are packed the same way with port 0 in the low bits.


Clocks and cycles
-----------------

The block has two clocks, ``clk`` (period 0.851 ns) and ``pclk`` (4.0 ns), which are asynchronous to each other.
Every port is sampled or launched on the rising edge of its clock. Every interface input is captured in a
register right after its pin, and every output leaves from a register.

We count cycles per port. Cycle *n* of a port is the clock period that ends with the rising edge at which the port
register captures the pins, so a request "in cycle *n*" is on the pins during that period. An issue in cycle *c*
gives its result on the result port in cycle *c*\ +7.


Ports
-----

Widths are given for ``L`` lanes, with the value for ``L`` = 5 in parentheses. Edge is the side of the block
where the pins stand.

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 9 8 43

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     - south-west corner
     -
     - core clock
   * - ``rst_n``
     - 1
     - in
     - south
     - ``clk``
     - core reset, active low, synchronized inside
   * - ``pclk``
     - 1
     - in
     - south
     -
     - APB clock
   * - ``presetn``
     - 1
     - in
     - south
     - ``pclk``
     - APB reset, active low, synchronized inside
   * - ``dispatch_valid``
     - L (5)
     - in
     - north
     - ``clk``
     - write one payload entry in this lane
   * - ``dispatch_entry``
     - 5L (25)
     - in
     - north
     - ``clk``
     - payload entry index, 0 to 31
   * - ``dispatch_op``
     - 10L (50)
     - in
     - north
     - ``clk``
     - operation code and flags (see Operations)
   * - ``dispatch_imm``
     - 32L (160)
     - in
     - north
     - ``clk``
     - immediate, sign-extended to 64 bits wherever it is used
   * - ``dispatch_src1_tag``
     - 6L (30)
     - in
     - north
     - ``clk``
     - physical register of operand 1
   * - ``dispatch_src2_tag``
     - 6L (30)
     - in
     - north
     - ``clk``
     - physical register of operand 2
   * - ``dispatch_dst_tag``
     - 6L (30)
     - in
     - north
     - ``clk``
     - destination physical register
   * - ``dispatch_rob``
     - 8L (40)
     - in
     - north
     - ``clk``
     - reorder-buffer index, returned with the result
   * - ``issue_valid``
     - L (5)
     - in
     - north
     - ``clk``
     - issue one payload entry in this lane
   * - ``issue_entry``
     - 5L (25)
     - in
     - north
     - ``clk``
     - payload entry index, 0 to 31
   * - ``issue_src1_sel``
     - 4L (20)
     - in
     - north
     - ``clk``
     - source code of operand 1 (see Operand sources)
   * - ``issue_src2_sel``
     - 4L (20)
     - in
     - north
     - ``clk``
     - source code of operand 2
   * - ``load_valid``
     - 2
     - in
     - west
     - ``clk``
     - load writeback on load port 0 or 1
   * - ``load_tag``
     - 12
     - in
     - west
     - ``clk``
     - destination physical register of each load port
   * - ``load_data``
     - 128
     - in
     - west
     - ``clk``
     - load data, bit *i* of each port at the height of slice *i*
   * - ``result_valid``
     - L (5)
     - out
     - east
     - ``clk``
     - one operation completes in this lane
   * - ``result_write``
     - L (5)
     - out
     - east
     - ``clk``
     - the result was written to ``result_tag`` (the write flag of the operation)
   * - ``result_tag``
     - 6L (30)
     - out
     - east
     - ``clk``
     - destination physical register
   * - ``result_data``
     - 64L (320)
     - out
     - east
     - ``clk``
     - resolved result value, bit *i* at the height of slice *i*
   * - ``result_rob``
     - 8L (40)
     - out
     - east
     - ``clk``
     - reorder-buffer index from the payload
   * - ``result_taken``
     - L (5)
     - out
     - east
     - ``clk``
     - branch taken
   * - ``apb_psel``
     - 1
     - in
     - south
     - ``pclk``
     - APB3 select
   * - ``apb_penable``
     - 1
     - in
     - south
     - ``pclk``
     - APB3 enable (access phase)
   * - ``apb_pwrite``
     - 1
     - in
     - south
     - ``pclk``
     - APB3 write
   * - ``apb_paddr``
     - 12
     - in
     - south
     - ``pclk``
     - APB3 byte address
   * - ``apb_pwdata``
     - 32
     - in
     - south
     - ``pclk``
     - APB3 write data
   * - ``apb_prdata``
     - 32
     - out
     - south
     - ``pclk``
     - APB3 read data
   * - ``apb_pready``
     - 1
     - out
     - south
     - ``pclk``
     - APB3 ready, high for one cycle at the end of each access
   * - ``apb_pslverr``
     - 1
     - out
     - south
     - ``pclk``
     - APB3 error, valid while ``apb_pready`` is high
   * - ``scan_en``
     - 1
     - in
     - south
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - 17
     - in
     - south
     -
     - chain inputs, chains 0 to 15 on ``clk``, chain 16 on ``pclk``
   * - ``scan_out``
     - 17
     - out
     - south
     -
     - chain outputs, meaningful in shift mode only

``rst_n``, ``presetn`` and ``scan_en`` are not registered at their pins. Each reset enters a two-flop synchronizer,
and ``scan_en`` reaches the scan-enable pins and clock-gate test enables through buffers only. ``scan_out`` is
driven 0 in the RTL, and the chains are stitched after placement.


Operations
----------

``dispatch_op`` holds a 6-bit operation code and four flags.

=========  ============  ==================================================================
Bits       Name          Meaning
=========  ============  ==================================================================
[5:0]      operation     operation code (tables below)
[6]        write         the result is written to the destination register
[7]        zero 1        operand 1 is zero
[8]        zero 2        operand 2 is zero
[9]        immediate 2   operand 2 is the sign-extended immediate
=========  ============  ==================================================================

When a zero or immediate flag is set, that operand ignores its source code and is taken from the lane's own
register-read stage as zero or as the immediate. When both zero 2 and immediate 2 are set, operand 2 is zero. The
write flag alone decides whether the register file is written, for every operation code.

In the formulas, ``a`` and ``b`` are the 64-bit values of operand 1 and operand 2, arithmetic wraps modulo 2^64,
``zext32(x)`` is ``{32'b0, x[31:0]}``, ``sext32(x)`` is ``{{32{x[31]}}, x[31:0]}``, ``<<`` and ``>>`` are logical
shifts, ``>>>`` is an arithmetic shift, and a comparison gives 1 or 0. ``s`` is ``b[5:0]`` and ``w`` is ``b[4:0]``.
Immediate forms (ADDI, ANDI, SLLI, SLTI, ADDIW, SLLI.UW and the others) use the same code with the immediate flag
set. LUI is ADD with the zero 1 and immediate flags set and the immediate holding ``imm20 << 12`` as 32 bits, and
LI and MV are ADD with a zero operand.

The add class produces a redundant (sum, carry) pair in EX1 that dependent adds can use in the next cycle.

=======  ============  ====================================  ==========================
Code     Operation     ``result_data``                       Operand 1 may be redundant
=======  ============  ====================================  ==========================
0x00     ADD           ``a + b``                             yes
0x01     SUB           ``a - b``                             yes
0x02     SH1ADD        ``(a << 1) + b``                      yes
0x03     SH2ADD        ``(a << 2) + b``                      yes
0x04     SH3ADD        ``(a << 3) + b``                      yes
0x05     ADD.UW        ``zext32(a) + b``                     no
0x06     SH1ADD.UW     ``(zext32(a) << 1) + b``              no
0x07     SH2ADD.UW     ``(zext32(a) << 2) + b``              no
0x08     SH3ADD.UW     ``(zext32(a) << 3) + b``              no
=======  ============  ====================================  ==========================

Operand 2 of every add-class operation may be redundant. The resolved class takes two resolved operands and is
computed in EX2.

=======  ============  ===================================================
Code     Operation     ``result_data``
=======  ============  ===================================================
0x10     AND           ``a & b``
0x11     OR            ``a | b``
0x12     XOR           ``a ^ b``
0x13     SLL           ``a << s``
0x14     SRL           ``a >> s``
0x15     SRA           ``$signed(a) >>> s``
0x16     SLT           ``$signed(a) < $signed(b)``
0x17     SLTU          ``a < b`` (unsigned)
0x18     ADDW          ``sext32(a + b)``
0x19     SUBW          ``sext32(a - b)``
0x1a     SLLW          ``sext32(a[31:0] << w)``
0x1b     SRLW          ``sext32(a[31:0] >> w)``
0x1c     SRAW          ``sext32($signed(a[31:0]) >>> w)``
0x1d     SLLI.UW       ``zext32(a) << s``
=======  ============  ===================================================

A branch gives ``{63'b0, taken}`` as its result value and raises ``result_taken`` when its condition holds.

=======  ============  ===================================================
Code     Operation     Condition (``taken``)
=======  ============  ===================================================
0x20     BEQ           ``a == b``
0x21     BNE           ``a != b``
0x22     BLT           ``$signed(a) < $signed(b)``
0x23     BGE           ``$signed(a) >= $signed(b)``
0x24     BLTU          ``a < b`` (unsigned)
0x25     BGEU          ``a >= b`` (unsigned)
=======  ============  ===================================================

Any other operation code gives result value 0 and ``result_taken`` 0, and still completes and writes when its
write flag is set. ``result_taken`` is 1 only for a branch whose condition holds. JAL, JALR and AUIPC need the PC,
which the payload does not hold, and are executed outside the block.


Dispatch and issue
------------------

A dispatch in cycle *n* writes payload entry ``dispatch_entry`` of its lane at the end of cycle *n*\ +1. An issue
in cycle *m* reads its entry at the end of cycle *m*\ +1. An issue may therefore name an entry from the cycle after
its dispatch on the port. Every lane accepts one dispatch and one issue per cycle, with no back-pressure, and
every accepted issue completes exactly once.

========  =============================================================================================
Cycle     Issue in cycle *c* (stage names as in the specification)
========  =============================================================================================
*c*       request on ``issue_*``, captured at the end of the cycle
*c*\ +1   payload read address to the macros (PR)
*c*\ +2   payload word and source codes registered (PL)
*c*\ +3   register-file read with write-through, zero and immediate select (RR)
*c*\ +4   bypass select, shift, inversion, 4:2 compression (EX1)
*c*\ +5   resolution adder, logic, shifts, compares, branch condition (EX2)
*c*\ +6   register-file write and result port register load (WB)
*c*\ +7   ``result_valid`` high with ``result_write``, ``result_tag``, ``result_data``, ``result_rob``,
          ``result_taken``
========  =============================================================================================

``result_valid`` is high for one cycle for each accepted issue. While it is low, ``result_write``,
``result_tag``, ``result_data``, ``result_rob`` and ``result_taken`` hold the values of the lane's last completion.
Issuing an entry that was never written since power-up, or since a core reset, is not allowed. Its completion
carries unknown values and its register write may land on any register.


Load writebacks
---------------

A load in cycle *n* sits in its load register during cycle *n*\ +1, where operands can select it, and is written
to register ``load_tag`` at the end of cycle *n*\ +1. Each load port accepts one load per cycle.


Operand sources
---------------

Each operand of an issue names one source with a 4-bit code. The scheduler chooses the code from the distance
between producer and consumer.

============================  =================  ====================================================
Code                          ``L`` = 5          Source
============================  =================  ====================================================
0                             0                  register file through this lane's RR register (or
                                                 zero, or the immediate, by the flags)
1 to ``L``                    1 to 5             EX1 register of lane code-1 (redundant pair)
``L``\ +1 to 2\ ``L``         6 to 10            EX2 register of lane code-``L``-1 (resolved)
2\ ``L``\ +1, 2\ ``L``\ +2    11, 12             load register 0, 1 (resolved)
above 2\ ``L``\ +2            13 to 15           the constant 0
============================  =================  ====================================================

Let the producer be issued in cycle *p* and the consumer in cycle *q*. The consumer's EX1 cycle is *q*\ +4 and the
producer's is *p*\ +4. Each source holds the producer's value in these cycles:

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Producer
     - Consumer issue
     - Code
   * - add class (0x00 to 0x08)
     - *q* = *p*\ +1
     - EX1 of the producer's lane, only for an operand that may be redundant
   * - any operation
     - *q* = *p*\ +2
     - EX2 of the producer's lane
   * - any operation with the write flag set
     - *q* >= *p*\ +3
     - 0, by write-through when *q* = *p*\ +3
   * - load in cycle *n*
     - *q* = *n*\ -3
     - load register of that port
   * - load in cycle *n*
     - *q* >= *n*\ -2
     - 0, by write-through when *q* = *n*\ -2

A consumer can thus issue in the cycle after an add it depends on, and two cycles after any other operation. ADDW
and SUBW use the compressor but are not add class, and their EX1 register does not hold a usable result. Note that
a consumer may issue before the load it depends on appears on the port.

An operand that may be redundant takes both rails of an EX1 source. An operand that needs a resolved value takes
the sum rail alone. Every other source gives a carry rail of 0.


Registers and collisions
------------------------

The register file has 64 registers of 64 bits, and all 64 are usable because zero operands come from the flags.
It is not reset, and reading a register that was never written gives an unknown value. The payload store is not
reset either. A core reset keeps both, but a dispatch or register write still in flight when the reset takes effect
may or may not land, so the scheduler treats every entry and register as unwritten after a core reset.

Where requests meet on one address or resource, the outcome is:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - dispatch and issue of one entry of one lane in the same port cycle
     - the issue reads the entry's old contents, and the next issue of that entry reads the new ones
   * - dispatch and issue of one entry in different lanes
     - independent, since every lane has its own payload store
   * - two register-file writes to one register in one cycle (lane and lane, lane and load, load and load)
     - the highest writer wins, in the order load 1, load 0, lane ``L``-1, down to lane 0
   * - a write and a read of one register in one cycle
     - the read returns the new value, with the same priority among writers
   * - a lane write (issue in cycle *c*) and a load write (load in cycle *n*) in the same write cycle
     - they meet when *n* = *c*\ +5, and the load wins
   * - a source code that does not hold the operand
     - the operand is whatever the source holds (below), and the result follows from it
   * - a dispatch or issue to a disabled lane
     - dropped, with no payload write, no completion and no count
   * - a request on a port while its domain is in reset
     - dropped
   * - an APB access to a counter while the core is in reset
     - PSLVERR, at the start of the access if STATUS[16] is 1, and otherwise when the core takes the request in
       reset (see APB register block)
   * - a counter preset and an event counted at the same ``clk`` edge (see Counters)
     - the counter takes the preset value, and that event is lost
   * - a counter preset that reaches the core while the core is in reset
     - the preset has no effect, the counter is 0, and the access ends with PSLVERR

A source that does not hold the operand gives what it holds. The EX1 register of an add-class operation, or of
ADDW or SUBW, holds a pair whose sum modulo 2^64 is operand 1 after its shift or zero extension plus operand 2 after
its negation for SUB and SUBW. Its sum rail alone is not specified. The EX1 register of a resolved-class operation
or branch holds operand 1 in the sum rail and operand 2 in the carry rail, unshifted. The EX2 register holds the
result value of the lane's last operation. A load register holds the data of its port's last accepted load. The RR,
EX1, EX2 and load registers load only when a valid operation or load passes through them and hold their value
otherwise. After a core reset their contents are unspecified until they are loaded.


APB register block
------------------

The block is an APB3 completer on ``pclk``. ``apb_paddr`` is a byte address that must match a register address
exactly. The requester keeps the address, direction and write data stable from the setup phase to the end of the
access, as APB3 requires.

Access timing
~~~~~~~~~~~~~

The block serves an access when its registered ``apb_psel`` and ``apb_penable`` are both high. It does not need to
see the setup phase. ``apb_pready`` is high for exactly one cycle and ends the access. ``apb_pslverr`` is high only in
that cycle, for an access that failed. After ``apb_pready`` the block waits until its registered ``apb_penable`` is
low before it serves another access. An access starts in the cycle in which the block first sees its registered
``apb_psel`` and ``apb_penable`` both high.

Counting the setup cycle as cycle 1, with ``apb_penable`` high from cycle 2, ``apb_pready`` is high in this cycle:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Access
     - Cycle
   * - CONTROL, STATUS or CONFIG, counter high-half read, counter low-half write, and any access that fails at
       its start
     - 4
   * - counter low-half read, counter high-half write, including one that the core refuses because it took the
       request in reset, which ends with PSLVERR
     - 8 or 9

An access of the first kind has two wait states. One of the second kind crosses into the ``clk`` domain. Its
request leaves at the end of cycle 4, and the acknowledge returns within four ``clk`` cycles, which is less than one
``pclk`` period. The constraints bound each synchronizer input at one ``clk`` period, so with the longest wires
allowed the acknowledge can miss one ``pclk`` edge, and the access then ends in cycle 9. The block
raises a request only after it has seen the previous acknowledge low, which with these clocks is always the case by
cycle 4 of the next access. Back-to-back accesses need no idle cycle between them.

``apb_prdata`` is loaded when an access ends, with the read value for a read without error and with 0 for a write
or a failed access. It holds that value until the next access ends.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 60

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - CONTROL
     - RW
     - [``L``-1:0] lane enables, reset all ones. Other bits read 0, and writes to them are ignored.
   * - 0x004
     - STATUS
     - RO
     - [``L``-1:0] lane enables as the core sees them, synchronized back into ``pclk``. [16] core in reset,
       synchronized into ``pclk``. Other bits read 0.
   * - 0x008
     - CONFIG
     - RO
     - [3:0] ``NUM_LANES``, which is 5. [11:8] revision, 0 in revision 0 and 1 in revision 1. Other bits read 0,
       so CONFIG reads 0x005 in revision 0 and 0x105 in revision 1.
   * - 0x100 + 8\ *n*
     - COUNT\ *n* low
     - RW
     - bits [31:0] of counter *n*
   * - 0x104 + 8\ *n*
     - COUNT\ *n* high
     - RW
     - bits [47:32] of a counter in [15:0]. Bits [31:16] read 0, and writes to them are ignored.

Counter *n* runs from 0 to 3\ ``L``\ +1 (0 to 16 for ``L`` = 5), so the counters occupy 0x100 to
0x100 + 8(3\ ``L``\ +1) + 4 (0x184). These accesses end with PSLVERR and have no effect:

* an address that is not a multiple of 4,
* a counter number from 3\ ``L``\ +2 to 31 (0x188 to 0x1FC),
* any other address outside the map,
* a write to STATUS or CONFIG,
* a counter access of either half, read or write, that starts while STATUS[16] is 1,
* a counter low-half read or high-half write whose request the core takes while it is in reset. The read register
  keeps its value.

Counters
~~~~~~~~

Each event is counted two ``clk`` edges after the register that signals it loads, because the events pass one
register on their way to the counters. The table gives the ``clk`` edge at which it is counted, in port cycles, for an operation issued in cycle *c* and a load in cycle *n*.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Counter *n*
     - Event
     - Counted at the end of cycle
   * - 3\ *k*
     - operations issued in lane *k*: an issue accepted at the port register
     - *c*\ +2
   * - 3\ *k*\ +1
     - redundant operands forwarded in lane *k*: each operand of a valid operation in EX1 whose source code,
       after the flags, is 1 to ``L`` (0, 1 or 2 a cycle)
     - *c*\ +5
   * - 3\ *k*\ +2
     - branches taken in lane *k*: a valid branch whose condition holds
     - *c*\ +7, the cycle in which ``result_taken`` is high
   * - 3\ ``L`` (15)
     - load writebacks: loads accepted at the port registers (0, 1 or 2 a cycle)
     - *n*\ +2
   * - 3\ ``L``\ +1 (16)
     - cycles
     - every cycle out of core reset, first counted at E2

*k* runs from 0 to ``L``-1, and E2 is the edge defined under Resets. Counters are 48 bits wide. A core reset
clears them, and an APB reset does not. At 2^48-1 a counter of revision 0 wraps and one of revision 1 stops, as
given under Counters at their limit.

A 48-bit value is read and written in two halves, and the order matters:

* A low-half read of counter *n* copies all 48 bits of counter *n*, taken at one ``clk`` edge, into the APB side's
  read register and returns bits [31:0].
* A high-half read returns bits [47:32] of the read register, from the last low-half read of whichever counter,
  with no crossing. Low half first, then high half, gives one consistent 48-bit value. A high half read first
  returns the upper bits of the previous low-half read (0 after an APB reset).
* A low-half write of any counter stores ``apb_pwdata`` in the one staging register that all counters share, with
  no crossing and no change to any counter.
* A high-half write of counter *n* presets counter *n* to ``{apb_pwdata[15:0], staging}`` at one ``clk`` edge.
  Low half first, then high half, gives one consistent preset. A high-half write alone uses whatever the staging
  register holds (0 after an APB reset), so a high-half write that an APB reset abandons and the requester then
  repeats presets ``{apb_pwdata[15:0], 0}`` unless the low half is written again.

A preset replaces the count, so an event counted at the same edge is lost. Counting continues from the preset value
at the next edge. A counter's clock gate opens for a preset as well as for an event, so a preset of an idle counter
takes effect.

Counters at their limit
~~~~~~~~~~~~~~~~~~~~~~~

In revision 0 every counter counts modulo 2^48 and wraps to a small value with no sign of it. The cycle counter
wraps 2^48 cycles after a core reset, which is about 66.5 hours at 1.175 GHz, and a profile read across the wrap
gives a small count that looks valid.

In revision 1 every counter, 0 to 3\ ``L``\ +1 (0 to 16), stops at 2^48-1 (0xFFFF_FFFF_FFFF). Where the count plus
the increment of an edge would exceed 2^48-1, the counter takes 2^48-1, and it keeps that value while events go
on. A count of 2^48-1 therefore means that the counter has reached its limit. The next value at the limit, for
each kind of counter and each increment it can take at one edge:

.. list-table::
   :header-rows: 1
   :widths: 22 14 20 22 22

   * - Counter *n*
     - Increment
     - Count before the edge
     - Revision 0
     - Revision 1
   * - 3\ *k* (operations), 3\ *k*\ +2 (branches)
     - 1
     - 2^48-2
     - 2^48-1
     - 2^48-1
   * - 3\ *k* (operations), 3\ *k*\ +2 (branches)
     - 1
     - 2^48-1
     - 0
     - 2^48-1
   * - 3\ *k*\ +1 (forwards), 3\ ``L`` (loads)
     - 1
     - 2^48-1
     - 0
     - 2^48-1
   * - 3\ *k*\ +1 (forwards), 3\ ``L`` (loads)
     - 2
     - 2^48-3
     - 2^48-1
     - 2^48-1
   * - 3\ *k*\ +1 (forwards), 3\ ``L`` (loads)
     - 2
     - 2^48-2
     - 0
     - 2^48-1
   * - 3\ *k*\ +1 (forwards), 3\ ``L`` (loads)
     - 2
     - 2^48-1
     - 1
     - 2^48-1
   * - 3\ ``L``\ +1 (cycles)
     - 1, every edge
     - 2^48-1
     - 0
     - 2^48-1

An increment of 0 leaves every count as it is. Both revisions treat a counter at 2^48-1 like any other count in
everything else. A preset replaces it, and counting goes on from the preset value at the next edge, so a preset to
2^48-2 followed by an increment of 2 gives 2^48-1 in revision 1. A core reset clears it to 0. A low-half read
during traffic copies 2^48-1 whole, so the low half reads 0xFFFFFFFF and the high half 0xFFFF. The two-half read
and write, the handshake, the edge at which each event is counted and the clock gating are the same in both
revisions.


Lane enables
------------

A lane enable is a power control, and software changes it only while the scheduler keeps that lane idle. Each
CONTROL bit crosses into ``clk`` through its own synchronizer, so two bits changed by one write may reach the core
in different cycles. A change of CONTROL reaches the lane within three ``clk`` cycles of the CONTROL register's
update at the end of the write's cycle 3, and STATUS shows it within three ``pclk`` cycles after that. A disabled
lane drops dispatch and issue requests. Operations accepted before the enable fell complete normally, and the lane's
clocks then stop. A disabled lane keeps its payload entries.

To disable lane *k*, software:

1. stops scheduling lane *k*, so that no dispatch or issue goes to it,
2. waits until every operation issued to lane *k* has completed on the result port (seven cycles after its last
   issue),
3. clears CONTROL[*k*].

To enable lane *k*, software:

1. sets CONTROL[*k*],
2. reads STATUS until STATUS[*k*] is 1,
3. dispatches the lane's entries again,
4. lets the scheduler issue to lane *k*.

A request that breaks these sequences is dropped as above. A dropped issue never completes, and a consumer that
selects the disabled lane's EX1 or EX2 register gets its old contents.


Resets
------

Each reset is asserted and released on its own, and each enters its domain through a two-flop synchronizer. Every
other flop resets synchronously. ``rst_n`` and ``presetn`` must each stay low for at least two cycles of their own
clock. After power-up, both resets are applied before the block is used. Until the first APB reset the lane
enables in the core are unknown, and a core reset still clears every lane.

Let E0 be the first ``clk`` edge at which ``rst_n`` is sampled high after a reset. The core leaves reset after edge
E1, and the first dispatch, issue and load accepted are those in the cycle that ends at edge E2. The first result of
such an issue appears seven cycles later. Likewise, let Q0 be the first ``pclk`` edge at which ``presetn`` is
sampled high. The APB block leaves reset after edge Q1 and first sees a registered access in the cycle after edge
Q2, so an access whose access phase is on the pins in the cycle ending at Q2, or one already waiting since an
earlier cycle, ends with ``apb_pready`` high in the cycle after edge Q3, or after edge Q7 or Q8 if it crosses into
the ``clk`` domain. An access that was waiting when reset ended is served exactly once.

When ``rst_n`` is first sampled low at edge A0, requests up to the cycle ending at A1 are still accepted. From edge
A2 the core is in reset, every operation that has not yet reached the result port is discarded, and the ``result_*``
outputs are 0. ``presetn`` acts in the same way on ``pclk``, and an access in progress is abandoned without
``apb_pready``. An access of the first kind that the APB block first sees in the cycle ending at A1 is still served,
so a CONTROL write then takes effect until the reset returns CONTROL to all ones.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - Core reset (``rst_n``) alone
     - APB reset (``presetn``) alone
   * - ports of the domain
     - dispatch, issue and load requests dropped, and ``result_*`` outputs at 0
     - no access served, ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` 0
   * - pipelines and counters
     - every lane's pipeline cleared, a disabled lane's too, and the counters cleared
     - counters keep counting, and the read and staging registers are cleared
   * - lane enables
     - kept as CONTROL has them
     - CONTROL returns to all ones, and the enables in the core follow within three ``clk`` cycles
   * - register file and payload
     - kept, but treated as unwritten (see Registers and collisions)
     - not affected
   * - counter handshake
     - its core side keeps working, because only the APB reset clears it
     - core side returns to idle, ignores requests while the reset lasts and afterwards acts only on a request that
       it has first seen low, so a preset in flight lands whole or not at all. The hold register keeps its value.
   * - other domain
     - STATUS[16] reads 1, and CONTROL, STATUS and CONFIG accesses are served
     - operations continue, and lanes that software had disabled become enabled

A core reset that meets a counter access has one of two outcomes. If STATUS[16] was 1 when the access started, or
the core takes the access's request in reset (at one of the edges A2 to E1), it ends with PSLVERR and has no
effect, and the read register keeps its value. Otherwise the core takes the request out of reset and the access
completes without error: a read returns the 48 bits that counter *n* held at one ``clk`` edge, and a preset lands,
until the reset clears the counter to 0. STATUS[16] shows a core reset two to three ``pclk`` cycles late and may not
show a short one at all, so software that meets PSLVERR on a counter access retries it once the core is out of
reset. In revision 0 only STATUS[16] at the start decides, and a preset whose request the core takes in reset is lost
without PSLVERR.

After either reset every output register is 0: ``result_valid``, ``result_write``, ``result_tag``,
``result_data``, ``result_rob``, ``result_taken``, ``apb_prdata``, ``apb_pready`` and ``apb_pslverr``. No output
is unknown after reset.


Scan
----

In shift mode ``scan_en`` is 1 and both clocks run at 5.0 ns. Every clock gate is open, chains 0 to 15 shift on
``clk`` and chain 16 on ``pclk``, and no chain crosses between the domains. In functional mode ``scan_en`` is 0. The
payload contents are lost in scan test.
