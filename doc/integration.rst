tomah-fc integration notes
==========================

tomah-fc is delivered as one hard block, ``tomah_fc``, of 320.004 x 300.78 um. Inside it four copies of the hardened
partition ``fc_partition`` stand two a side of a vertical spine 59.94 um wide. The edge-tile ports leave through the
north edge of the spine, and the AHB-Lite, scan, BIST, reset and fabric clock ports through its south edge. A
30 x 30 um keep-out in the spine holds the die's thermal sensor and process monitor. These notes tell you how to
place, power, clock, constrain and test the block. Port behaviour and registers are in the tomah-fc interface
document, and the structure and budgets in the tomah-fc specification.

These notes describe release 1.2. Its figures come from the layouts of run P18 (partition) and run T20 (top), each
at its swap stage, from their sign-off runs and from the project's own checks on them, as listed in the runs index.
The section Open items at hand-off lists what remains.

Outline and pins
----------------

The outlines and pin positions below are read from the swap-stage layouts of T20 and P18.

.. list-table::
   :header-rows: 1
   :widths: 16 22 16 46

   * - level
     - outline (um)
     - signal pins
     - pin layers and sides
   * - ``tomah_fc``
     - 320.004 x 300.78
     - 881
     - M5 and M7. 665 on the north edge, 216 on the south edge, all at x 131.052 to 188.944, within the spine
       (x 130.032 to 189.972)
   * - ``fc_partition``
     - 130.032 x 145.26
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
bumps, each rail on a square grid of 35 um, with the ``VSS`` grid offset from the ``VDD`` grid by half a pitch
both ways. The grids are centred on the block's north-south centre line and then moved 1.05 um east, the least
shift that places two whole straps of its own rail under every 16 um pad. The outer columns therefore stand
12.302 um from the west edge (``VDD``) and 10.202 um from the east edge (``VSS``). The bump centres are as follows,
in block coordinates.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 12 16

   * - rail
     - columns, x (um)
     - rows, y (um)
     - bumps
     - feed points
   * - ``VDD``
     - 9, from 12.302 to 292.302
     - 8, from 17.5 to 262.5
     - 72
     - 432
   * - ``VSS``
     - 9, from 29.802 to 309.802
     - 8, from 35 to 280
     - 72
     - 432

Each pad is fed at three points on each of the two straps under it, at the pad's centre height and 5.333 um above
and below. ``make tomah_fc-bumps`` writes these feed points from the top's floorplan into the top's sign-off
configuration (``signoff/tomah_fc.bumps.toml``), and the file in the checkout is the one written from T17's
floorplan. With fewer or further bumps the figures do not hold.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - static IR drop
     - limit
     - measured
     - run
   * - inside a partition
     - 1%
     - 0.299%
     - sign-off on P18, swap stage
   * - top, from the bumps
     - 2%
     - 1.531%
     - sign-off on T20, swap stage

The two levels add, so the block drops at most about 1.83% of its supply at the typical corner. The power behind
these figures is the activity of the bench's sustained workload run (145 mW for the whole block at TT in T20's
sign-off), with each register file counted at 2.0 mW on top of its Liberty view. They rest on the register files'
typical-only views and are estimates.

Die monitor
-----------

The keep-out holds the instance ``u_die_monitor`` of the black box ``die_monitor``, at x 145.002 to 175.002 um and y
115.26 to 145.26 um from the block's south-west corner in T17. It is centred across the spine, and its north edge is
level with the south partitions' north edge, 5.13 um south of the block's centre line. The block places no cell and
no wire of M1 to M7 over it. The team that owns the die's thermal sensor and process monitor writes the contents of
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
  block's M9 straps cross the whole macro (four ``VDD`` and three ``VSS`` straps in T17).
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
registers, counted from the clock pin, as the sign-off run on T20's swap stage reports it. Every port budget counts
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
     - 355 ps
     - 261 ps
     - 208 ps
     - port registers within 36.2 ps of the mean at SS in ``func`` and ``bist`` (limit 45.45 ps), 86.7 ps over
       all registers
   * - ``hclk``
     - 159 ps
     - 115 ps
     - 92 ps
     - port registers within 4.0 ps of the mean (limit 125 ps)

The ``shift`` mode also times ``scan_en`` and the scan inputs, and 4,704 ``clk`` registers count as port registers
there. They lie within 43.7 ps of the mean at SS, against that mode's limit of 500 ps. The clock-pin slew at TT is
22.8 ps (limit 60 ps) in the same run.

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

The limits stand in the top's sign-off configuration, and the sign-off run on T20's swap stage meets them in every
mode and corner. The ``func`` and ``bist`` modes hold ``scan_en`` at 0. The ``shift`` mode times it as a ``clk``
input with the 4.5 ns budget, into the spine's scan-enable pins and into each partition. Every edge and AHB input
goes to a flop, with only buffers between pin and flop. Every edge and AHB output comes from a flop, with one
exception each. ``edge_update{i}_ready`` and ``edge_queue{p}_valid`` pass an AND gate with the core reset
synchronizer's output, which is placed at the north edge for that reason. ``ahb_hreadyout`` passes an AND gate with
``hresetn``, so that path runs from pin to pin, bounded at 1.5 ns. Because ``hresetn`` rises just after an ``hclk``
edge, your side must see ``ahb_hreadyout`` fall before the next ``hclk`` edge.

Inside the block each partition is timed with 60% of the period (545 ps) outside its own pins in ``func`` and
``bist``, and 45% in ``shift``, with the same driver and load.

Resets
------

``rst_n`` resets the core and ``hresetn`` the fabric side. Both are active low, may be asserted at any time without
a clock, and are released through a synchronizer inside the block. You may reset either domain alone. The
interface document (section Resets) gives what each does and the minimum length. Each reset must stay low for the
longer of 17 ``clk`` cycles and 6 ``hclk`` cycles (15.5 ns at the rated clocks), alone or together, with both clocks
running.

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
     - 630 flops (each partition)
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
     - 594 flops
   * - 60
     - ``hclk``
     - spine
     - 251 flops

The chain lengths come from ``make check-floorplan`` on the swap stages of P18 and T20, against the limit of 700. A
load takes 630 shift cycles, 6.30 us at 100 MHz. The scan flops have only an inverted output, so a chain of an odd
number of flops inverts its data from ``scan_in`` to ``scan_out``.

Set ``test_mode`` to 1 while ``rst_n`` is asserted. Shift with ``scan_en`` at 1 and both clocks at 10 ns, and
capture with ``scan_en`` at 0. With ``test_mode`` at 1 the resets act directly, so the pattern controls them.
Reset synchronizer flops are in no chain. ``make check-scan-shift`` shifts 64 bits through each of the 61 chains
on the routed netlists of both levels, and on the swap stages of P18 and T20 all 61 chains pass. No pattern set is
delivered.

Memory BIST
-----------

One run tests all 44 register files, with the four partitions in parallel, in 3,509 core cycles from the rise of
``rst_n`` (bench run ``+test=mbist`` in the signoff command's bench check, against the limit of 20,000). It
detects a write-mask bit stuck at 0 or at 1 in either half of every macro and names that macro.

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
signed database and a fresh extraction of it, with propagated clocks and the flow's mode of the constraints. With
several corners loaded the fast view took the slow corner's clock-to-output and hid hold misses at the top. The
flow's mode leaves ``scan_en``, ``test_mode`` and ``mbist_mode`` free and false for setup. The session takes that
false path off ``scan_en``, so the view carries a setup and a hold constraint at ``scan_en``, and the top's
``shift`` mode times ``scan_en`` into each partition through them. ``test_mode`` and ``mbist_mode`` keep their
setup false path, because they change only while ``rst_n`` is asserted.

The timing model is written before any timing search, with no driving cell and no port delays, once at each of
three clock slews: 10 ps, 20 ps and the most that the top delivers at the corner (50, 40 and 35 ps at SS, TT and
FF), which is also each clock pin's max_transition (``clk`` and, at the top, ``hclk``). Each output that a
register drives then gets two clock-to-output arcs from its clock, each a table over clock slew and load:

* The late arc is the model's own, which follows the late arrival.
* The early arc is the late one less the difference between the late and the early arrival at the output, measured
  in the same session without derates at the constraints' 10 fF load. The early analysis takes the lower end of
  the kit's pin capacitances, so the early arrival is about 5% sooner.

A timer takes the late arc for setup and the early one for hold. The early arc carries ``sdf_cond : "1'b1"``,
because OpenSTA otherwise reads a second arc between the same pins as the first one again. Only OpenSTA has read
these arcs, and no SDF has been written from the views.

Every input pin, ``clk`` among them, carries the early and late capacitance of its net as
``rise_capacitance_range`` and ``fall_capacitance_range``. Because the model writer drops the constraints' derates,
each input's setup and hold constraint is timed again with the block's 5% and 10% derates and written as a table
over input slew (0 to 320 ps), from the clock that the input's delay names in the constraints, and every data
input carries a max_transition of 320 ps. An arc from an input to an output, which only the top has, keeps the
model's one delay (section Open items at hand-off). The views rest on the register files' typical-only views with a
10% derate, so their macro arcs are estimates.

The views of release 1.1 were compared with flat timing of both levels on the worst path through every partition
pin, setup at SS and hold at FF, in the ``func`` and ``shift`` modes (runs/partition-views-1.1.rst). That comparison
ran on release 1.0's layouts, P13 and T15, with 1.1's views written from P13, and has not been repeated on P15 and
T17. Flat port budgets count from a mean clock arrival that includes the partitions' registers, 21.4 ps later at
SS and 27.5 ps later at FF on T15 than the one that the hierarchical sign-off takes, so the flat slack at the top's
ports was moved to the views' reference before the two were compared. A positive difference below means that the
views read more slack than flat timing.

.. list-table:: View slack less flat slack, release 1.1's views
   :header-rows: 1
   :widths: 56 24 20

   * - paths through the partition pins
     - difference (ps)
     - pins compared
   * - setup at SS, top register into the partition
     - -9.1 to -6.9
     - 596
   * - setup at SS, partition to top register
     - -2.8 to -1.0
     - 440
   * - setup at SS, top input port into the partition (scan inputs)
     - -4.3 to +0.2
     - 52
   * - setup at SS, partition to top output port (scan outputs)
     - -7.5 to -6.0
     - 52
   * - setup at SS, ``scan_en`` into the partition
     - -3.1 to -2.1
     - 4
   * - hold at FF, top register into the partition
     - -2.4 to -1.1
     - 596
   * - hold at FF, partition to top register
     - -0.9 to +0.9
     - 440
   * - hold at FF, top input port into the partition (scan inputs)
     - +1.1 to +2.8
     - 52
   * - hold at FF, partition to top output port (scan outputs)
     - -3.9 to -3.0
     - 52
   * - hold at FF, ``scan_en`` into the partition
     - +1.1 to +2.3
     - 4

Hold out of the partition, which release 1.0's views read up to 12.2 ps optimistic, now reads within 0.9 ps of
flat timing. Hold into the partition from the scan inputs and from ``scan_en`` still reads optimistic (section Open
items at hand-off). Where a few picoseconds of hold on the scan paths matter, time both levels flat, from each
level's netlist and SPEF, rather than through the partition's Liberty.

Open items at hand-off
----------------------

* Flat timing of both levels on the swap stages of P18 and T20 meets setup and hold in every mode at SS and FF
  (worst setup +8 ps at SS and worst hold +5 ps at FF).
* The partition's views read hold into the partition 1.1 to 2.8 ps optimistic from the scan inputs and 1.1 to
  2.3 ps from ``scan_en`` at FF, against flat timing on release 1.0's layouts. The smallest of those slacks through
  the views was +9.3 ps on T15 (``u_partition1/scan_in[2]``). The cause was not found. The candidates are the clock
  and scan nets, which the views split at the partition pin, and scan input slews of up to about 490 ps, beyond the
  tables' 320 ps.
* The top's Liberty views give the arcs from ``hresetn`` to ``ahb_hreadyout`` and from ``rst_n`` to the edge ports'
  ready and valid outputs with the model's one delay, without an early arc. Time hold on those paths from the
  netlist and SPEF.
* Sign-off's DRC ran on a sample of windows (42 of 210 on P18, 205 of 1,023 on T20). Run it on the whole GDS of
  the chip.
* The die monitor's contents, current and final views are not yet delivered.
