tomah-fc design review
======================

The plan of tomah-fc, the frontier-compaction and scatter cluster, was checked before design work by working
concrete cases through it: area and pins against the floorplan, budgets across boundaries and corners, the clock
and power plans, and the design's own hazards. Rows DR1 to DR9 are the faults found in that review. Rows DR10 to
DR16 are faults found later, by the protocol models, the reset derivation and the testbench, and recorded in the
same form. Each row gives the failing case, its severity, the fix, and the bench run or check that covers it. Bench
runs are named by their plusargs, as the signoff command runs them, so you can repeat each one alone.

.. list-table::
   :header-rows: 1
   :widths: 40 9 31 20

   * - failing case
     - severity
     - fix
     - covered by
   * - DR1. An update accepted just before an iteration start is still in the crossbar register while every
       partition is empty. The swap goes ahead, the update sets its bit in the region that has just become next,
       and the vertex is missing from the iteration's queue. A fill meets a late update at a bank the same way.
     - high
     - The spine counts updates from acceptance to property write. A drain waits for a zero count and then for
       the partitions' idle flags, sampled one full flag round trip later.
     - ``+test=drain``
   * - DR2. An indirect read of a frontier word during a scan takes the macro's read port through the maintenance
       mux, and the scanner's read in that cycle returns the maintenance word.
     - medium
     - An indirect access or fill that needs a frontier macro waits for the scan to end.
     - ``+test=scan``, a bitmap read while every link is held off in mid-scan
   * - DR3. A full frontier word holds 64 set bits but the compactor emits four a cycle, so a scan that reads one
       word a cycle loses most of a full frontier. A stalled queue link also lets the scanner overrun the queue.
     - high
     - The scanner holds a word for the larger of one cycle and a quarter of its set bits, and stops while the
       queue lacks room. A full scan takes at least 512 cycles.
     - ``+test=scan``
   * - DR4. Two updates a cycle to banks 0 and 1 that both change a value need two masked writes to one frontier
       macro in one cycle. The partition falls to one update a cycle and the cluster to 4.
     - high
     - A bit-set buffer with a dirty mask for every word of the next region merges all requests and writes one
       dirty word back a cycle. Banks collide only when two updates reach one bank.
     - ``+test=workload``, ``update_rate`` 8.00 on same-group traffic
   * - DR5. With the half select ahead of a 32-bit read data register, a march read of one half misses a stuck
       bit in the other.
     - low
     - All 64 bits are registered beside the macro, and the half select starts the compute stage.
     - ``+test=mbist``, a stuck bit in each half of one bank word
   * - DR6. An outline sized from synthesized cells and macros at 54% lands near 59% once scan, hold buffers, the
       clock tree and repair are placed, and a column of four banks has no margin in it.
     - high
     - The outline is sized from the placed cell area, and shared macro nets are buffered before they fan out.
     - floorplan check on the placed partition. Run P5 gives 53.7% on a 117.5 x 143.1 um core, before hold
       buffers and the clock tree.
   * - DR7. Ungated, the 44 macros draw about 350 mW with the 2.0 mW that each counts for, over 4 W/mm2 on the
       partitions, and the top's drop exceeds its 2% share.
     - high
     - Each macro's read and write clocks are gated on their enables, and the bumps sit at 35 um a rail.
     - static IR check at both levels on the workload's activity
   * - DR8. The clock-gating pass leaves a synchronous reset behind a closed gate, so a lane credit counter keeps
       its power-up value and blocks the lane or overruns its FIFO. The RTL reset check passes because the RTL has
       no gates.
     - high
     - Only registers without reset are gated, and the four-state reset check also runs on the synthesized netlist.
     - four-state reset check on the RTL and the synthesized netlists, the bench on the netlists
   * - DR9. Software writes ``MBIST_START`` after a failing run and polls at once. The ``hclk`` copy of done is
       still 1, so the new run reads as finished, and a core reset just after done is captured as a mix of held
       and cleared fail bits.
     - medium
     - The done and fail bits are ``hclk`` registers, cleared by ``MBIST_START`` and loaded only on a
       synchronized rising edge of the core's done while the core is out of reset.
     - ``+test=mbist`` (a fault-free run after a failing one), ``+test=mbist_reset``
   * - DR10. A fill or bitmap access issued during a scan stops update acceptance at once. The edge tile then
       stops taking queue words, the scan stalls on a full queue, the command waits for the scan forever, and the
       AHB bus is held with ``ahb_hreadyout`` low.
     - high
     - ``START``, ``FILL`` and bitmap accesses wait for the scan to end with updates still accepted, and only then
       drain. Property accesses drain without waiting.
     - ``+test=scan`` (``START`` in mid-scan with the tile answering every vertex), ``+test=random +seed=1`` and
       ``+seed=2``, the credit and drain model
   * - DR11. An iteration start during a scan swaps the regions under the scanner and invalidates the part of the
       current frontier that it has not read.
     - high
     - ``START`` waits until no partition is scanning, and completes only after the partitions' scan flags have
       been seen.
     - ``+test=scan``, the credit and drain model
   * - DR12. A drain of an idle cluster sees a zero count and idle partitions at once and completes before the
       stop has reached the edge ready flops. An update accepted in that window crosses the swap or the fill.
     - high
     - A drain first waits until the stop has reached every ready flop and the last possible acceptance has reached
       the in-flight count.
     - ``+test=drain``, the credit and drain model (zero test one cycle early fails)
   * - DR13. Two updates to the two halves of one word, when forwarding matches vertices, take the word from the
       array while the earlier one is being written. The result then depends on read-during-write data, and a memory
       model that returns the old word for it hides the fault.
     - high
     - Forwarding matches words and supplies both halves. The memory model returns unknown data for a read of the
       word written on the same edge.
     - ``+test=random +seed=1``, ``+test=random +seed=2``, the bank pipeline model with forwarding by vertex as
       its fault
   * - DR14. A fabric reset alone clears the request toggle while the core still holds the old value, and the core
       takes the change as a new command and runs the last command again.
     - high
     - On reset a toggle holds its value until the other domain has blocked the handshake, and only then clears.
       The same holds for the core's acknowledge toggle.
     - ``+test=reset_fabric +seed=4``, ``+test=reset_both +seed=5``
   * - DR15. A core reset asserted while an edge port is valid. The port flops take the reset only two to three
       ``clk`` edges after ``rst_n`` falls, so an update or queue word transferred on those edges is taken by logic
       that is already in reset and lost.
     - medium
     - Edge ready and queue valid are masked by the core reset synchronizer's output, which is asserted together
       with ``rst_n``, so the ports close at once.
     - ``+test=reset_core +seed=3``, ``+test=reset_both +seed=5``, which fail on any transfer after ``rst_n``
       falls
   * - DR16. A master starts a transfer in the first cycle after ``hresetn`` rises. The slave is in reset for three
       more ``hclk`` edges with ``ahb_hreadyout`` at 1, so the transfer ends OKAY without effect.
     - medium
     - ``ahb_hreadyout`` is held low from the release of ``hresetn`` until the slave leaves reset, and ``hresetn``
       is released synchronously to ``hclk``.
     - ``+test=reset_fabric +seed=4``, ``+test=reset_both +seed=5``, a register read in the first ``hclk`` cycle
       after the release
