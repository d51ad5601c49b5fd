Chinle-IEX design review
========================

The plan was reviewed before design work by working concrete cases through it: ordinary operation, limits and mode
changes, area against the floorplan, and the timing, clock and power budgets. Findings R1 to R13 come from that
review. A second review of the revised plan gave S1 to S3. Each row gives the failing case, its severity, what we
changed or why we changed nothing, and the test or run that covers it. Test names are testbench runs, and the other
names are runs of the flow or the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - LUI, LI, NEG, BEQZ, SNEZ and ZEXT.W name x0, which renames to a physical register. On a freshly reset block
       that register was never written, so the operand and the result are unknown.
     - serious
     - The payload carries "operand 1 is zero" and "operand 2 is zero" flags, and RR forces the operand to zero.
       No register is reserved, and all 64 stay usable.
     - ``+test=zero_operand``
   * - R2
     - Software clears a lane enable while the scheduler still issues there. The dropped ADD never completes, and
       a dependent add on another lane reads the disabled lane's stale EX1 register. A dropped dispatch followed by
       an accepted issue runs an old entry, and two enable bits can reach the core in different cycles.
     - serious
     - The enable is a power control changed only under the disable and enable sequences of the interface
       document. A drop happens only when a sequence is broken, and the interface document says what is then seen.
     - ``+test=lane_enable``, both sequences on every lane in mid-traffic and one broken sequence
   * - R3
     - A 48-bit counter read as two halves some cycles apart returns a value 2^32 too high when the low half
       carries between the reads. A preset written in two halves loses that carry, and no crossing existed for
       writes.
     - serious
     - A low-half read copies all 48 bits into a hold register, and a high-half read returns the held bits. A
       low-half write is staged in ``pclk``, and a high-half write sends all 48 bits through the handshake.
     - ``+test=counters``, presets just below 2^32 and 2^48 read across the carry in both half orders
   * - R4
     - The kit's model of the payload macro ORs new data into the old word, ignores the mask and does not
       compile. An entry holding tag 7 rewritten with tag 9 would read back 15.
     - minor
     - The payload wrapper carries our own model (overwrite, registered read, unknown word without a read enable,
       old word on a read at the write's edge), used by every simulation and named in the sign-off configuration.
     - ``+test=random`` and ``+test=collisions``, which rewrite entries with bits changing in both directions
   * - R5
     - The core copies a counter into its hold register and raises the acknowledge, and a core reset clears both
       before the APB side has seen them. The read then returns the value, 0, a mix of both, or PSLVERR, depending
       on the pulse.
     - serious
     - Only the APB reset, brought into ``clk``, resets the core side of the handshake and its hold register.
       PSLVERR is decided at the start of the access from the synchronized core reset status, and in revision 1
       also when the core takes the request in reset, from the hold register's top bit.
     - ``+test=core_reset``, with the reset at each point of a counter read, and ``+test=counter_reset``
   * - R6
     - A core reset clears the enable synchronizers. The first dispatch after the reset sees their reset value and
       is dropped, or a lane that software disabled accepts requests for two cycles.
     - serious
     - No reset clears the enable synchronizers, so they follow CONTROL through a core reset.
     - ``+test=core_reset``, with one lane disabled and a request in exactly the first accepting cycle
   * - R7
     - A flop at the ``scan_en`` pin becomes a scan flop and carries chain data during shift. The clock gates then
       close in some shift cycles and corrupt every chain.
     - minor
     - Clock, reset and scan ports are not registered. ``scan_en`` reaches every scan-enable pin and clock-gate test
       enable through buffers only.
     - scan shift simulation through every chain, once the chains are stitched
   * - R8
     - ``result_write`` and ``result_taken`` sit in gated data registers without reset and stay unknown until the
       first completion, which fails the four-state check.
     - minor
     - Every output register is reset to 0, and data outputs hold their last value while ``result_valid`` is low.
     - four-state simulation after each reset, ``+test=core_reset`` and ``+test=apb_reset``
   * - R9
     - The RR path from the macro through the tag decode, the select lines over 64 bands and the 64:1 read into
       bit 0 of lane 3 comes to 868 ps, about 910 ps with OCV, against 826 ps usable. All-SLVT closes it only with
       about a quarter of the cells in SLVT.
     - serious
     - The PL register stage is added beside the register file's decoders, and issue to result becomes 7 cycles,
       the specification's limit. The RR path is then about 715 ps with OCV.
     - placed timing at SS (runs/ record of the trial netlist), and the ``issue_to_result_cycles`` figure of
       ``+test=workload``, at most 7
   * - R10
     - About 90 clock gates hang below the tree. Below a trunk built by hand, the tree builder does not balance the
       gated branches, and skew exceeds 60 ps. The wire from the corner to the centre also takes a large part of the
       380 ps insertion limit.
     - serious
     - The tree builder builds one tree from the corner port, with each gate at the centre of its registers, a
       non-default rule on the root levels and clock wire RC from M5. A trunk built by hand is tried only if
       insertion is missed.
     - clock insertion and skew script after the clock tree (first full pass), in both modes at SS and FF. The
       first full pass has not run yet.
   * - R11
     - With straps on M5, M6, M8 and M9 only, the horizontal M8 straps meet the horizontal M6 straps only where they
       happen to overlap. Cells and macros have no path to the M9 supply pins, and the grid check fails.
     - serious
     - Vertical M7 straps join M6 to M8, with the via cut pitches that the kit requires.
     - sign-off grid and IR checks (first full pass), with each macro at its Liberty's 4.8 mW and the 2.0 mW that the
       limits add, and a 3% limit. The first full pass has
       not run yet.
   * - R12
     - Each macro has all its pins on one long edge, which faces sideways when the macro stands upright. Four pairs
       then take about 81 um of the north edge, while the lanes below take about 40 um of each band.
     - minor
     - The plan first turned the macros by 90 degrees, which S2 withdrew. The row stays upright, 81 x 21 um, with
       each pair's pins facing a shared channel. The extra width only lengthens the payload-to-PL wire, which has
       about 375 ps of margin.
     - floorplan and scan check in CI (macro orientation, halos, pin sides)
   * - R13
     - With the don't-use list the smallest cells give about 9,900 um2, not 8,900. In the plan's 161 x 107 um core
       that is 62% utilization instead of 56%.
     - minor
     - The outline becomes about 170 x 113 um, and the first synthesis resets it.
     - first synthesis cell count, and the utilization in the floorplan and scan check in CI
   * - S1
     - Synchronous-reset flops behind a gate closed by valid bits or a lane enable see no clock edge during a core
       reset. Random power-up valid bits or result data then survive the reset.
     - serious
     - Every gate that feeds flops with a reset is forced open while the core reset is asserted. Pipeline valid bits
       are on the free clock.
     - ``+test=power_up``, a core reset with lane enables at 0 and random initial state
   * - S2
     - The plan turned the macros by 90 degrees, which ASAP7 forbids because fins and gates run in one direction.
       The macros' M4 supply pins would also have run parallel to the M5 straps.
     - serious
     - Macros are placed in R0 and MY only, in one row about 81 x 21 um with halos and pin channels between them.
     - floorplan and scan check in CI (macro orientation)
   * - S3
     - The APB block leaves reset two ``pclk`` edges after ``presetn`` rises at the pin. An access whose setup phase
       falls in that window is never seen as starting, so it hangs or is lost.
     - serious
     - PREADY is low in reset, and the block serves any access whose registered PSEL and PENABLE are both high.
       An access waiting when reset ends is served exactly once.
     - ``+test=apb_reset``, with an access starting in the first ``pclk`` cycle after ``presetn`` rises at the pin

Review of the five-lane changes
-------------------------------

The changes made during the first design work were reviewed the same way, from the requirements and the
specification alone: five lanes, the upright macro row, the predecoded read tags, registered counter events,
counter accesses served without a crossing, the handshake during an APB reset, gates forced open during a core
reset, and APB accesses served on registered PSEL and PENABLE. The review gave C1 to C9.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - ``presetn`` is low for the minimum two ``pclk`` edges while a preset request is up. The core side leaves its
       reset before the APB block clears the request, sees it as new and presets again, possibly from a torn
       index or value.
     - serious
     - The core side acts only on a request that it has seen low since its reset.
     - ``+test=apb_reset``, with ``presetn`` held for exactly two edges during a preset at several phases
   * - C2
     - The ``clk`` copy of the APB reset clears the hold register about 2.5 ns after ``presetn`` falls, while the
       ``pclk`` side, not yet in reset, still takes its copy. The read ends with 0 and no error.
     - serious
     - The hold register is data and has no reset.
     - ``+test=apb_reset``, with ``presetn`` falling just after a read is acknowledged
   * - C3
     - A preset of a counter whose lane is idle finds the counter's clock gate closed and is lost.
     - serious
     - None needed: the counter's gate opens for a preset as well as for an event or the core reset. The
       specification now says so.
     - ``+test=counters``, presets of idle counters read back
   * - C4
     - A high-half write abandoned by an APB reset and served again after it presets ``{H, 0}``, because the
       reset clears the staging register.
     - minor
     - The interface description states this outcome. A requester reset with the block abandons its access.
     - ``+test=apb_reset`` writes the high half again alone after each of 21 APB resets during a preset and
       expects ``{H, 0}``, on the RTL and both netlists. A copy of the RTL whose reset keeps the staging
       register fails it.
   * - C5
     - With each synchronizer input bounded at one ``clk`` period, the acknowledge can miss a ``pclk`` edge, so a
       crossing access can end in cycle 9, not always 8.
     - minor
     - The interface description gives cycle 8 or 9.
     - ``+test=counters`` accepts cycles 7 to 10
   * - C6
     - The operand and lane column groups hold their cells at about 84% of their area, against 56% for the
       core, because the register-file group keeps its minimum width.
     - serious
     - None yet. The routed runs closed with no router violations and met timing, with a global-route peak of
       112% at the east end of the register-file columns.
     - the routed runs (runs of the first full pass)
   * - C7
     - The ten macros draw 20 mW in 9.5% of the core, and the routed run's own analysis gives 4.3% drop on VDD
       against the 3% limit.
     - serious
     - The macro grid has its own M5, M6 and M7 straps over each macro, and M8 and M9 are twice as dense. The
       sign-off analysis read 3.86% on VDD before and 1.08% on VDD and 1.32% on VSS in the release run.
     - sign-off ``grid`` and ``ir`` checks, release run
   * - C8
     - The stage budgets of the specification were still those of four lanes and of the tag decode in RR.
     - minor
     - The specification gives the measured stage slacks of the routed runs.
     - the routed runs
   * - C9
     - One sentence on the counter event timing contradicted the table beside it.
     - minor
     - Corrected in the interface description.
     - none (text)

The first full pass has routed the block (see the run records). The figures in the failing cases of R1 to R13 are
the review's hand estimates, and the run records replace them.
