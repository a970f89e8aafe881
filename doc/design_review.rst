tomah-fc design review
======================

The plan of tomah-fc was reviewed before design work by working concrete cases through it. The cases covered area
and pins against the floorplan, budgets across boundaries and corners, the clock and power plans, and the design's
own hazards. Each fault found is a row below, with its failing case, its severity, the fix that the plan took and
the test or run that covers it. DR1 to DR9 come from that review. DR10 to DR16 were found later, by the protocol
models, the reset derivation and the testbench, and are kept in the same form. DR17 to DR21 come from a review of
the plan for release 1.1, which sizes the partition again for 54% utilization, and DR22 to DR24 from a review of the
plan for release 1.2, a functional ECO of the masked BIST element on release 1.1's layouts.

Bench runs are named by their plusargs, as the signoff command runs them, so you can repeat each one alone. The four
directed tests run inside ``+test=directed`` and can also be run alone by name. Run records are cited by title and
section. A row is marked as covered in full only where the named test or run was read and holds the failing case.

.. list-table::
   :header-rows: 1
   :widths: 34 8 26 32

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
     - In full. ``+test=drain`` issues ``START``, ``FILL``, an indirect property access and an indirect bitmap
       access at each offset from 4 cycles before to 9 cycles after the last accepted update, and checks each
       result against the model.
   * - DR2. An indirect read of a frontier word during a scan takes the macro's read port through the maintenance
       mux, and the scanner's read in that cycle returns the maintenance word.
     - medium
     - An indirect access or fill that needs a frontier macro waits for the scan to end.
     - In full. ``+test=scan`` holds every queue link off in mid-scan and issues a bitmap read, which must not
       complete before the scan ends. Its data and every scanned index are checked.
   * - DR3. A full frontier word holds 64 set bits but the compactor emits four a cycle, so a scan that reads one
       word a cycle loses most of a full frontier. A stalled queue link also lets the scanner overrun the queue.
     - high
     - The scanner holds a word for the larger of one cycle and a quarter of its set bits, and stops while the
       queue lacks room. A full scan takes at least 512 cycles.
     - In full. ``+test=scan`` scans an empty, a sparse, a dense, a near-full and a full frontier, and holds every
       link off in mid-scan of the full one. ``+test=random`` adds random queue back pressure.
   * - DR4. Two updates a cycle to banks 0 and 1 that both change a value need two masked writes to one frontier
       macro in one cycle. The partition falls to one update a cycle and the cluster to 4.
     - high
     - A bit-set buffer with a dirty mask for every word of the next region merges all requests and writes one
       dirty word back a cycle. Banks collide only when two updates reach one bank.
     - In full. ``+test=workload`` runs one bank group with every min lowering its value, then one bank group with
       every add changing it, and fails when ``FIGURE update_rate`` is below 8.
   * - DR5. With the half select ahead of a 32-bit read data register, a march read of one half misses a stuck
       bit in the other.
     - low
     - All 64 bits are registered beside the macro, and the half select starts the compute stage.
     - In full. ``+test=mbist`` sticks a bit of the high half and then one of the low half of one bank word, and
       requires that bank's fail bit for each. ``mbist_mask`` in ``+test=directed`` does the same for write-mask
       bits of both halves.
   * - DR6. An outline sized from synthesized cells and macros at 54% lands near 59% once scan, hold buffers, the
       clock tree and repair are placed, and a column of four banks has no margin in it.
     - high
     - The outline is sized from the placed cell area, and shared macro nets are buffered before they fan out.
     - In part. ``make check-floorplan`` holds the placed partition to at most 54% utilization and the die's aspect
       to between 0.9 and 1.1, in CI and on the signed stages of runs P13 and T14 (README, section Targets and
       results). No check looks at
       the buffering of shared macro nets. It is seen only in that the routed partition of run P13 has no
       overflow and no router marker (record Partition run P13, section Detailed routing).
   * - DR7. Ungated, the 44 macros draw about 350 mW with the 2.0 mW that each counts for, over 4 W/mm2 on the
       partitions, and the top's drop exceeds its 2% share.
     - high
     - Each macro's read and write clocks are gated on their enables, and the bumps are spaced for the top's share.
     - In full, as estimates on the typical-only macro views. The signoff command's static IR check passes at both
       levels on the workload's activity (record Partition run P13, section The partition is signed off, and
       record Closing runs P13 and T14, section The top's sign-off on T14).
   * - DR8. The clock-gating pass leaves a synchronous reset behind a closed gate, so a lane credit counter keeps
       its power-up value and blocks the lane or overruns its FIFO. The RTL reset check passes because the RTL has
       no gates.
     - high
     - Only registers without reset are gated, and the four-state reset check also runs on the synthesized netlist.
     - In part. ``make check-reset-x`` runs the four-state reset check on the RTL and on both levels' synthesized
       netlists, and ``make check-reset-x-bad`` shows it failing on a valid flop put behind a gate with its reset.
       The signoff command runs the bench on the netlists. No gate-level simulation from random start states was
       found in the project.
   * - DR9. Software writes ``MBIST_START`` after a failing run and polls at once. The ``hclk`` copy of done is
       still 1, so the new run reads as finished, and a core reset just after done is captured as a mix of held
       and cleared fail bits.
     - medium
     - The done and fail bits are ``hclk`` registers, cleared by ``MBIST_START`` and loaded only on a
       synchronized rising edge of the core's done while the core is out of reset.
     - In full. ``+test=mbist`` reads ``MBIST_STATUS`` and both fail registers straight after each ``MBIST_START``
       and runs a fault-free run after a failing one. ``+test=mbist_reset`` runs back-to-back failing runs with a
       core reset in each cycle from 3 before to 12 after the expected done, while AHB polls the results.
   * - DR10. A fill or bitmap access issued during a scan stops update acceptance at once. The edge tile then
       stops taking queue words, the scan stalls on a full queue, the command waits for the scan forever, and the
       AHB bus is held with ``ahb_hreadyout`` low.
     - high
     - ``START``, ``FILL`` and bitmap accesses wait for the scan to end with updates still accepted, and only then
       drain. Property accesses drain without waiting.
     - In part. ``+test=scan`` issues ``START`` in mid-scan while the tile answers every vertex, and a bitmap read
       with the links held off. ``start_back_to_back`` in ``+test=directed`` and ``+test=random`` issue ``START``
       while the tile answers. No bench run issues ``FILL`` in mid-scan while the tile answers. The credit and
       drain model (``make model``) checks ``START`` and a property access.
   * - DR11. An iteration start during a scan swaps the regions under the scanner and invalidates the part of the
       current frontier that it has not read.
     - high
     - ``START`` waits until no partition is scanning, and completes only after the partitions' scan flags have
       been seen.
     - In full for the failing case. ``+test=scan`` issues ``START`` in mid-scan, and ``start_back_to_back`` in
       ``+test=directed`` issues a second ``START`` pipelined behind the first or 0 to 7 ``hclk`` cycles after it.
       Both scans are checked. The completion wait is shown to be needed only by the credit and drain model, since
       the command handshake covers it in the RTL (specification, Known limitations).
   * - DR12. A drain of an idle cluster sees a zero count and idle partitions at once and completes before the
       stop has reached the edge ready flops. An update accepted in that window crosses the swap or the fill.
     - high
     - A drain first waits until the stop has reached every ready flop and the last possible acceptance has reached
       the in-flight count.
     - In part. ``drain_stop`` in ``+test=directed`` takes single updates 1, 2 and 3 cycles before the ports close
       on an idle cluster, and each result must hold them. The RTL without the wait still passes, because the idle
       wait covers those updates (specification, Known limitations). The credit and drain model fails with the zero
       test one cycle early.
   * - DR13. Two updates to the two halves of one word, when forwarding matches vertices, take the word from the
       array while the earlier one is being written. The result then depends on read-during-write data, and a memory
       model that returns the old word for it hides the fault.
     - high
     - Forwarding matches words and supplies both halves. The memory model returns unknown data for a read of the
       word written on the same edge.
     - In full. ``+test=random +seed=1`` and ``+seed=2`` send updates to one vertex and to both halves of one word
       at distances of 0 to 3 cycles. ``make -C model model-faults`` shows the bank model failing with forwarding
       by vertex.
   * - DR14. A fabric reset alone clears the request toggle while the core still holds the old value, and the core
       takes the change as a new command and runs the last command again.
     - high
     - On reset a toggle holds its value until the other domain has blocked the handshake, and only then clears.
       The same holds for the core's acknowledge toggle.
     - In part. ``+test=reset_fabric +seed=4`` and ``+test=reset_both +seed=5`` check that each command runs once
       or not at all. They place the reset in every ``hclk`` cycle of the first and last 10 of each command, but
       only in every fourth cycle between.
   * - DR15. A core reset asserted while an edge port is valid. The port flops take the reset only two to three
       ``clk`` edges after ``rst_n`` falls, so an update or queue word transferred on those edges is taken by logic
       that is already in reset and lost.
     - medium
     - Edge ready and queue valid are masked by the core reset synchronizer's output, which is asserted together
       with ``rst_n``, so the ports close at once.
     - In full. Every bench run fails on a transfer while ``rst_n`` is low, and ``+test=reset_core +seed=3`` and
       ``+test=reset_both +seed=5`` assert it at a random point of the cycle with updates offered.
   * - DR16. A master starts a transfer in the first cycle after ``hresetn`` rises. The slave is in reset for three
       more ``hclk`` edges with ``ahb_hreadyout`` at 1, so the transfer ends OKAY without effect.
     - medium
     - ``ahb_hreadyout`` is held low from the release of ``hresetn`` until the slave leaves reset, and ``hresetn``
       is released synchronously to ``hclk``.
     - In full. ``+test=reset_fabric +seed=4`` reads a register in the first ``hclk`` cycle after the release, and
       ``+test=reset_both +seed=5`` reads ``ID`` there.
   * - DR17. A core of 127.008 x 143.1 um holds 9,814 um2 at 54%, and P13 routed 9,787 um2, so a rebuild whose
       repair adds 27 um2 more than P13's fails the floorplan check's maximum. A floor of 53% applied at placement
       would fail every CI run, since the placed partition reads about 50%.
     - high
     - The core is 127.872 um wide, the routed area at 53.5%. The check keeps 54% as its maximum at every stage
       and applies the floor of 53% to the routed layout only.
     - In full on run P14: the check passes its routed partition at 53.3% with the floor, and
       ``make check-floorplan-floor-bad`` shows the floor failing a routed partition at 17.2%. The release build's
       ``make signoff`` passes it on the signed partition P15 at 53.3%.
   * - DR18. Sizing the bank channel from the smaller placed cell area would narrow it to about 38 um and raise its
       density around the bank result adders, the partition's setup-critical paths.
     - medium
     - The bank channel is held at 40.608 um, and only the east region narrows, to 62.184 um.
     - In full. ``runs/release-1.1.rst`` (section Partition placement and global routing against P13) gives each
       column's density, worst setup at SS and global-route usage in runs P13 and P14, and the signed partition
       P15, whose layout equals P14's, meets setup at SS by 7.3 ps at sign-off.
   * - DR19. Bump grids anchored at the die's south-west corner lose a VSS column on the narrower die, and
       sign-off would read release 1.0's bump file, one column of which lies past the new edge.
     - high
     - ``flow/tomah_fc/bump_sources.tcl`` centres both grids on the die and moves them by the least amount that
       puts two whole straps of each rail under every pad. ``make signoff`` writes the sign-off bump file from
       the built die.
     - In full on runs T16 and T17: the generator keeps 72 bumps a rail with 432 feed points each, the die corners
       lie at most 47.3 um from a bump, and the top's IR-drop sign-off on the file that ``make signoff`` wrote
       passes at 1.527% in the release build.
   * - DR20. Stage stamps held the checkout's location where the build folder lies outside it, so a checkout
       under another name would rerun every stage.
     - medium
     - ``flow/lib/stamp.sh`` names each input by its path inside the checkout or the build folder, the views'
       stamps name their source stage, and the stamps run under ``make -n``.
     - In full. A second checkout of commit 03dd2b6 under another name, with a build folder under another name
       holding hard links of the release build's files, ran no stage of either level under ``make -n signoff``
       (``runs/release-1.1.rst``, section Stamps of the whole build under another name). Earlier, the same held
       for P14's partition stages up to global routing.
   * - DR21. The route stage had no extraction to read before its constraints, and a session stopped during a
       stage's extraction left a database that passed as done.
     - medium
     - The route, final, ECO and swap stages save their database and extraction under temporary names, report in
       a session of their own that reads the constraints after the extraction, and only then give the files their
       names. The ECO's stamp lists the final stage's extraction.
     - In full on run P14 (``runs/release-1.1.rst``): a final stage stopped during its extraction ran again on
       the next call, and the route stage's port slack came within 2 ps at SS of that read on sign-off's netlist
       and extraction of the same layout.
   * - DR22. With release 1.2's RTL on main, the synthesis stamps would rerun every stage of both levels and
       implement them anew, so the frozen comparison would judge the ECO against a start that was never signed.
     - high
     - ``make start-1.1`` (``flow/start.mk``) builds release 1.1's layouts with release 1.1's own flow from commit
       03dd2b6, in a work tree inside the build folder, at P15's and T17's 14 threads, and checks the DEF and
       netlist of both levels against ``flow/start-1.1/layouts.sha256``. The ECO's synthesis, databases, views and
       GDS lie in ``build/eco``, and ``make signoff`` runs the start, the ECO stages and sign-off in that order.
     - In full for the ECO build (commit 416a16b): in its build folder the rebuilt start matched all four
       checksums of P15 and T17, and the frozen comparison passed against both starts (P17 in its SIGNOFF PASS,
       T19 with ``--only frozen``) with the removed gates listed (``runs/release-1.2-eco.rst``). Release 1.2 no
       longer takes this path: the queue credits change both levels' RTL again, so both are implemented anew and
       ``make signoff`` builds no start.
   * - DR23. The partition's incremental ECO route had not run since it failed on P12 with DRT-1231.
     - medium
     - The function stage routes only the nets whose pins changed, takes the wires off any net that the router
       names in DRT-1231 and routes again, and counts the markers, nets routed and time.
     - In full for the partition's ECO (commit 416a16b). Trial run P16 and run P17 on P15 routed 33 nets with no
       DRT-1231 and no marker (41 minutes at 4 threads, 27 at 8), and P17's sign-off passed at setup +7.2 ps at SS
       and hold +3.6 ps at FF against P15's +7.3 and +3.6 ps. Release 1.2's layouts are implemented anew and use
       no ECO route.
   * - DR24. A kept clock tree does not keep the top's port-register skew within its 0.12 ps margin, since the
       router's repair passes can lay clock wires again and new wires couple to them.
     - medium
     - The top's function stage measures the port-register skew at every corner on its own extraction, from the
       registers that meet a port in the functional mode, as sign-off does (45.33 ps at SS on T17 both ways),
       and stops above 45.45 ps. Holding the clock wires out of the router's reach failed twice (special wires
       met end-of-line markers of their own; obstructions routed clean but the router stopped while writing back
       its pin access points), so the stage names the clock nets that the router laid again instead.
     - In part. The measure matched sign-off's figure on T17 (45.33 ps at SS) and read 42.24 ps on T19, whose
       route laid no clock net again and whose clocks check passed at sign-off. T19 failed equivalence for
       another cause, and the top's ECO with the corrected patch never ran, because release 1.2 is implemented
       anew (``runs/release-1.2-eco.rst``). Release 1.2's top has a tree of its own, judged by sign-off's clocks
       check.
