tomah-fc integration notes
==========================

tomah-fc is delivered as one hard block, ``tomah_fc``, of 330.372 x 300.78 um. Inside it four copies of the hardened
partition ``fc_partition`` stand two a side of a vertical spine 59.94 um wide. The edge-tile ports leave through the
north edge of the spine, and the AHB-Lite, scan, BIST, reset and fabric clock ports through its south edge. A
30 x 30 um keep-out in the spine holds the die's thermal sensor and process monitor. These notes tell you how to
place, power, clock, constrain and test the block. Port behaviour and registers are in the tomah-fc interface
document, and the structure and budgets in the tomah-fc specification.

The figures below come from the layouts of run P13 (partition) and run T15 (top), each at its swap stage, and from
their sign-off runs in one ``make signoff`` at commit cdb387a, as listed in the runs index. Both levels are signed
off (SIGNOFF PASS). The section Open items at hand-off lists what remains.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 16 46

   * - level
     - outline (um)
     - signal pins
     - pin layers and sides
   * - ``tomah_fc``
     - 330.372 x 300.78
     - 881
     - M5 and M7. 665 on the north edge, 216 on the south edge, all within the spine (x 136.236 to 194.128)
   * - ``fc_partition``
     - 135.216 x 145.26
     - 301
     - M4, one band on the edge that faces the spine, 0.432 um apart

On both edges the pins alternate between M5 and M7, and bits run from 0 at the west end of their group to the
highest bit at the east end. The north edge holds about 11 pins a micron, so the edge tile must reach them on M5
and M7 from the north, within the spine's width.

.. list-table:: Pin groups from west to east
   :header-rows: 1
   :widths: 12 88

   * - edge
     - groups
   * - north
     - ``edge_queue0``, ``edge_queue1``, ``edge_update0`` to ``edge_update3``, ``clk``, ``edge_update4`` to
       ``edge_update7``, ``edge_queue2``, ``edge_queue3``. Each group is its ``data`` bits, then ``ready``,
       then ``valid``.
   * - south
     - ``scan_in`` bits 0 to 25 and ``scan_out`` bits 0 to 25 (the west partitions' chains), the AHB-Lite port
       (``ahb_haddr``, ``ahb_hrdata``, ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hsel``,
       ``ahb_hsize``, ``ahb_htrans``, ``ahb_hwdata``, ``ahb_hwrite``), ``hclk``, ``hresetn``, ``mbist_done``,
       ``mbist_fail``, ``mbist_mode``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` bits 52
       to 60 (the spine's chains), ``scan_in`` and ``scan_out`` bits 26 to 51 (the east partitions' chains)

Each queue link thus leaves on the side of its own partitions. The partition pins never reach the outside of
``tomah_fc``, but the partition is also a hand-off level, so its placement is given here. In partition coordinates
the band runs from the south: lanes in, credits and write-done, control, clock and reset, maintenance, BIST, test
and scan, and the queue. Mirroring reverses that order along the edge for the south pair.

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 16 40

   * - instance
     - place
     - orientation
     - pin edge
     - pin order along the edge
   * - ``u_partition0``
     - north-west
     - R0
     - east
     - lanes at the centre line, queue to the north
   * - ``u_partition1``
     - south-west
     - MX
     - east
     - lanes at the centre line, queue to the south (reversed)
   * - ``u_partition2``
     - north-east
     - MY
     - west
     - lanes at the centre line, queue to the north
   * - ``u_partition3``
     - south-east
     - R180
     - west
     - lanes at the centre line, queue to the south (reversed)

Layers
------

The partitions route signals on M2 to M6, and the top on M2 to M7 (M1 carries only cell pins). M8 and M9 carry the
power mesh and nothing else. The abstract of ``tomah_fc`` blocks M1 to M9 over the whole outline, so route no chip
wire across the block. The only layer left to the chip above the block is the bump layer over M9. Inside the block
the keep-out is the one area clear on M1 to M7.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, and both appear in its abstract as pins on the M9
straps. The grid is as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - layer
     - shapes
   * - M9
     - vertical straps 1.6 um wide, one pair every 8.75 um, ``VDD`` and ``VSS`` 4.375 um apart. These are the
       block's supply pins.
   * - M8
     - horizontal straps of the same width and pitch, joined to the M9 straps of the same net where they cross
   * - M7
     - straps 0.544 um wide at 10.8 um over the whole block, which reach the partitions' M6 supply pins and the
       spine's M5 and M6 grid

Connect the block only through bumps on the M9 straps. The drop figures below assume 72 ``VDD`` and 72 ``VSS``
bumps on a 35 um square grid, the ``VDD`` grid starting at 17.5 um from the south-west corner in x and y and the
``VSS`` grid offset by half a pitch both ways. Each bump has a 16 um pad over the straps of its rail, fed at three
points on each strap under it. ``make tomah_fc-bumps`` writes these feed points from the top's floorplan into the
top's sign-off configuration, in block coordinates. With fewer or further bumps the figures do not hold.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - static IR drop
     - limit
     - measured
     - run
   * - inside a partition
     - 1%
     - 0.335%
     - sign-off on P13, swap stage
   * - top, from the bumps
     - 2%
     - 1.433%
     - sign-off on T15, swap stage

The two levels add, so the block drops at most about 1.77% of its supply at the typical corner. The power behind
these figures is the activity of the bench's sustained workload run (144.9 mW for the whole block at TT in T15's
sign-off), with each register file counted at 2.0 mW on top of its Liberty view. They rest on the register files'
typical-only views and are estimates.

Die monitor
-----------

The keep-out holds the instance ``u_die_monitor`` of the black box ``die_monitor``, at x 150.186 to 180.186 um and
y 115.26 to 145.26 um from the block's south-west corner. It is centred across the spine, and its north edge is level
with the south partitions' north edge, 5.13 um south of the block's centre line. The block places no cell and no
wire of M1 to M7 over it. The team that owns the die's thermal sensor and process monitor writes the contents of
this macro. The views in the hand-off are the placeholders that tomah-fc wrote for it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - contents
   * - LEF, ``die_monitor.lef``
     - 30 x 30 um, class BLOCK, obstructions on M1 to M7 over the whole outline. ``VDD`` bars on M8 at y 2.95 to
       4.55 and 17.95 to 19.55 um, ``VSS`` bars at 10.45 to 12.05 and 25.45 to 27.05 um, each across the full
       width, in macro coordinates.
   * - Liberty, ``die_monitor.lib``
     - supply pins ``VDD`` and ``VSS`` only, no signal pin, no arc, no power, area 900 um2
   * - model, ``die_monitor.v``
     - a module with no ports

The monitor has no signal pins. Its supply bars are fed from the M9 straps that cross them, by M8 to M9 vias, so
they need no connection of yours. The delivered macro must therefore keep these rules:

* Its contents lie on M1 to M7 inside the 30 x 30 um outline.
* Its supply pins stay on M8, at the bar positions above, because the M9 straps reach them there.
* It leaves M8 free elsewhere. One ``VDD`` strap of the block's M8 mesh crosses the macro at y 21.565 to
  23.165 um in macro coordinates, between its ``VDD`` bar at 17.95 um and its ``VSS`` bar at 25.45 um, and the
  block's M9 straps cross the whole macro.
* Its current is not in the drop figures above, since the placeholder draws none. Give its current to the block
  owner before the drop is judged again.

Replace the three placeholder views with the delivered ones at chip assembly, and run the top's layout checks
again with them.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 10 16 18 56

   * - port
     - edge
     - period
     - use
   * - ``clk``
     - north, spine centre
     - 909 ps, 10 ns in shift
     - core clock of the partitions, macros, crossbar, maintenance and BIST. Drive it from the clock of the edge
       tile, since every edge port is timed to it.
   * - ``hclk``
     - south
     - 2.5 ns, 10 ns in shift
     - fabric clock of the AHB-Lite slave only

The two clocks are asynchronous, and the block makes no assumption on their phase or ratio. Every crossing inside
it is synchronized. Declare them asynchronous in your own constraints, and time the crossings inside ``tomah_fc``
only as its own constraints do.

The clock trees are built inside the block. The insertion delay below is the mean arrival of the clock at the
registers, counted from the clock pin, as the sign-off run on T15's swap stage reports it. Every port budget counts
from this mean arrival, so an edge tile whose own clock arrives as late has its whole budget for its launch and wire.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - clock
     - SS
     - TT
     - FF
     - skew
   * - ``clk``
     - 365 ps
     - 271 ps
     - 218 ps
     - port registers within 41.4 ps of the mean (limit 45.5 ps), 86 ps over all registers
   * - ``hclk``
     - 160 ps
     - 116 ps
     - 92 ps
     - within the same port-register limit

The clock-pin slew at TT is 26.1 ps (limit 60 ps) in the same run.

Port budgets
------------

Your side of each port must fit in the external delay below, with the driver and load that the block was timed
with (``BUFx4_ASAP7_75t_R`` and 10 fF on every port). Each delay counts from the mean clock arrival at the block's
registers. The hand-off constraints give each one against a named register clock pin (``-reference_pin``), which
is the register nearest that mean at every corner.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - ports
     - clock
     - ``func`` and ``bist``
     - ``shift``
     - minimum delay, every mode
   * - ``edge_update*``, ``edge_queue*``
     - ``clk``
     - 360 ps in and out
     - 4.5 ns
     - 0 ps
   * - ``ahb_*``
     - ``hclk``
     - 1.25 ns in and out
     - 4.5 ns
     - 0 ps
   * - ``scan_*``, ``test_mode``, ``mbist_*``
     - ``clk`` (``scan_in[60]``, ``scan_out[60]`` on ``hclk``)
     - 45% of the period
     - 4.5 ns
     - 0 ps

The limits stand in the top's sign-off configuration, and the sign-off run on T15's swap stage meets them in
every mode and corner. Every edge and AHB input goes to a flop, with only buffers between pin and flop. Every edge
and AHB output comes from a flop, with one exception each. ``edge_update{i}_ready`` and ``edge_queue{p}_valid`` pass
an AND gate with the core reset synchronizer's output, which is placed at the north edge for that reason.
``ahb_hreadyout`` passes an AND gate with ``hresetn``, so that path runs from pin to pin, bounded at 1.5 ns. Because
``hresetn`` rises just after an ``hclk`` edge, your side must see ``ahb_hreadyout`` fall before the next ``hclk``
edge.

Inside the block each partition is timed with 60% of the period (545 ps) outside its own pins in ``func`` and
``bist``, and 45% in ``shift``, with the same driver and load.

Resets
------

``rst_n`` resets the core and ``hresetn`` the fabric side. Both are active low, may be asserted at any time without
a clock, and are released through a synchronizer inside the block. You may reset either domain alone. The
interface document (section Resets) gives what each does and the minimum length, which is 15 ns for each reset,
17 ``clk`` or 6 ``hclk`` cycles, alone or together, with both clocks running.

* Release ``hresetn`` synchronously to ``hclk``, as AHB-Lite requires. ``rst_n`` may be released at any time.
* The edge ports close as soon as ``rst_n`` falls, without a clock edge, and take no transfer while it is low.
* Start no AHB transfer while ``hresetn`` is low. A transfer that starts in the first cycle after the release is
  held with ``ahb_hreadyout`` low until the slave has left reset, and then completes.
* Change ``test_mode`` and ``mbist_mode`` only while ``rst_n`` is asserted.

After a core reset the properties hold whatever they held before, so write ``FILL`` before the first iteration.

Test pins
---------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - pin
     - functional value
     - rule
   * - ``test_mode``
     - 0
     - static. 1 only for scan test.
   * - ``mbist_mode``
     - 0
     - static. 1 only for a memory BIST run.
   * - ``scan_en``
     - 0
     - 1 only while shifting, with ``test_mode`` at 1
   * - ``scan_in``
     - 0
     - chain data in shift mode, tie to 0 otherwise

With ``test_mode`` at 1 the reset synchronizers are bypassed, so ``rst_n`` and ``hresetn`` act directly. After a
scan test, hold both resets for their minimum length with ``test_mode`` at 0 before functional use.

Scan
----

``scan_in`` and ``scan_out`` are 61 bits wide, and chain n runs from ``scan_in[n]`` to ``scan_out[n]``.

.. list-table::
   :header-rows: 1
   :widths: 18 14 30 38

   * - bits
     - clock
     - chains
     - longest chain
   * - 0 to 12
     - ``clk``
     - ``u_partition0``
     - 626 flops (each partition)
   * - 13 to 25
     - ``clk``
     - ``u_partition1``
     -
   * - 26 to 38
     - ``clk``
     - ``u_partition2``
     -
   * - 39 to 51
     - ``clk``
     - ``u_partition3``
     -
   * - 52 to 59
     - ``clk``
     - spine
     - 566 flops
   * - 60
     - ``hclk``
     - spine
     - 251 flops

The chain lengths come from ``make check-floorplan`` on P13 and T15, against the limit of 700. A load takes 626
shift cycles, 6.26 us at 100 MHz. The scan flops have only an inverted output, so a chain of an odd number of flops
inverts its data from ``scan_in`` to ``scan_out``.

Set ``test_mode`` to 1 while ``rst_n`` is asserted. Shift with ``scan_en`` at 1 and both clocks at 10 ns, and
capture with ``scan_en`` at 0. With ``test_mode`` at 1 the resets act directly, so the pattern controls them.
Reset synchronizer flops are in no chain. ``make check-scan-shift`` shifts 64 bits through each of the 61 chains
on the routed netlists of both levels; on P13's and T15's swap stages all 61 chains pass. No pattern set is delivered.

Memory BIST
-----------

One run tests all 44 register files, with the four partitions in parallel, in 3,113 core cycles from the end of
the core reset (bench run ``+test=mbist``, against the limit of 20,000). The masked-write element does not detect
a write-mask bit of the upper half stuck at 1, because the second masked write repairs the bit before it is read.

1. Assert ``rst_n``, set ``mbist_mode`` to 1, and release ``rst_n``. A run starts when the core reset ends. The
   update ports hold ready low for as long as ``mbist_mode`` is 1.
2. Wait for ``mbist_done`` to rise, or poll ``MBIST_STATUS`` over AHB until ``done`` is 1.
3. Read ``mbist_fail``, or ``MBIST_STATUS.fail``. If it is 1, read ``MBIST_FAIL0`` and ``MBIST_FAIL1`` for the
   failing macros. Macro index ``11 * partition + k`` names bank k for k from 0 to 7, frontier macro 0 and 1 for 8
   and 9, and the queue for 10.
4. To run again, write ``CONTROL.MBIST_START``. It clears the AHB results at once, so a poll that follows never
   sees the old run as done.
5. Assert ``rst_n``, set ``mbist_mode`` to 0 and release ``rst_n`` to return to functional mode. The march
   overwrites every macro, so write ``FILL`` next.

``MBIST_START`` with ``mbist_mode`` at 0 gets an ERROR response. With ``mbist_mode`` at 1, ``START``, ``FILL`` and
``INDIRECT_DATA`` accesses complete but have no defined effect, so write only ``MBIST_START`` then. The AHB results
keep the last run's values across a core reset. After step 1 they may still show an earlier run until the new run
ends, so check ``STATUS.mbist_running`` or write ``MBIST_START`` when you need a fresh result.

Hand-off files
--------------

``make handoff`` writes the hand-off under ``build/handoff/`` (``HANDOFF_DIR`` moves it) from the signed stage of
each level, which is the swap stage. It first brings every flow stage up to date, so a checkout whose inputs differ
from the databases rebuilds them, and the hand-off always matches its checkout. Nothing under ``build/`` is committed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file, for each level (``fc_partition``, ``tomah_fc``)
     - contents
   * - ``LEVEL/LEVEL.odb``
     - OpenROAD database of the signed stage
   * - ``LEVEL/LEVEL.gds``
     - layout. The top's holds the partitions' layout. The register files and the die monitor are empty cells,
       since the kit has no layout of the register files.
   * - ``LEVEL/LEVEL.lef``
     - abstract, pins and obstructions on every layer that the level uses
   * - ``LEVEL/LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - ``LEVEL/LEVEL.v``
     - netlist with scan and clock gates, without tap and filler cells
   * - ``LEVEL/LEVEL.spef``
     - extracted parasitics. The platform has one set of extraction rules, so one SPEF serves all three corners.
   * - ``LEVEL/LEVEL_func.sdc``, ``_shift.sdc``, ``_bist.sdc``
     - constraints of each mode, written by OpenROAD from the signed layout and its extraction with all three
       corners loaded, every name resolved and every port budget against its reference register
   * - ``die_monitor/die_monitor.lef``, ``.lib``, ``.v``
     - the black-box views of the die monitor
   * - ``manifest.csv``
     - every file above with its level, kind, stage, the commit of the checkout and whether it had changes, its
       size and its SHA-256

The manifest is written only when every listed file is present and not empty, and no other file stands in a level's
folder. Otherwise ``make handoff`` fails and names the file. ``make handoff-bad`` shows it failing on an empty
netlist, a missing layout and a view left from an earlier run.

The bench, scan shift and flat timing results are not collected by ``make handoff``. They come from the sign-off
runs, ``make check-scan-shift`` and ``make check-flat-timing``.

Liberty views
~~~~~~~~~~~~~

Each Liberty view is written in an OpenROAD session of its own with only its corner loaded, from the level's
signed database and a fresh extraction of it, with propagated clocks and the flow's mode of the constraints, which
leaves ``scan_en``, ``test_mode`` and ``mbist_mode`` free. With several corners loaded the fast view took the slow
corner's clock-to-output and hid hold misses at the top. The model is written before any timing report, with no
driving cell, no port delays and the clock port at the most slew that the top delivers at the corner (50, 40 and
35 ps at SS, TT and FF). Because the model writer drops the SDC's derates, each input's setup and hold constraint
is then timed again with the block's 5% and 10% derates and written as a table over input slew (0 to 320 ps), and
every data input carries a max_transition of 320 ps. The views rest on the register files' typical-only views with
a 10% derate, so their macro arcs are estimates.

The partition's views were compared with flat timing of both levels on P12's and T12's swap stages, on the worst
paths that cross a partition's edge (runs/partition-views.rst). Setup at SS and hold at FF into and out of the
partition read 0.8 to 7 ps more pessimistic through the views than flat, where the earlier views read 11 to 15 ps
optimistic. Two differences remain. Hold on the partition's outputs reads about 12 ps optimistic through the views
(45.9 ps against 34.1 ps flat), because the clock-to-output arcs come out about 5% slow, and the view carries no
setup arc from ``scan_en``, which the flow's mode leaves out. Port budgets in flat timing also count from a mean
clock arrival that includes the partitions' registers, 38.7 ps later at SS than the spine's alone on T12, which the
hierarchical sign-off takes. That comparison has not been repeated on P13 and T14 or T15, whose top tree clocks the spine
and the partitions within 11.1 ps of each other at SS (runs/closing-runs.rst).

For timing across both levels, read each level's netlist and SPEF flat rather than the partition's Liberty.

Open items at hand-off
----------------------

* Both levels are signed off, and flat timing of both levels on P13's and T15's swap stages meets setup and hold in
  every mode at SS and FF (worst setup +6.4 ps at SS and worst hold +5.9 ps at FF, both inside a partition).
* Sign-off's DRC ran on a sample of windows (42 of 210 on the partition, 211 of 1,054 on the top). Run it on the
  whole GDS of the chip.
* The die monitor's contents, current and final views are not yet delivered.
