tomah-fc integration notes
==========================

tomah-fc is one hardened top, ``tomah_fc``, of about 349 x 301 um, with four ``fc_partition`` instances around a
vertical spine. Its edge-tile ports sit on the north edge of the spine, and its AHB-Lite, scan and BIST ports on the
south edge. A 30 x 30 um keep-out in the spine holds the die's thermal sensor and process monitor. These notes tell
you how to connect, constrain and test the cluster. Port behaviour and registers are in the tomah-fc interface
document, and the structure and budgets in the tomah-fc specification.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 18 20 50

   * - port
     - edge
     - period
     - notes
   * - ``clk``
     - north, in the spine
     - 909 ps, 10 ns in shift
     - core clock of the partitions, macros, crossbar, maintenance and BIST. Drive it from the clock of the edge
       tile, since every edge port is timed to it.
   * - ``hclk``
     - south, in the spine
     - 2.5 ns, 10 ns in shift
     - fabric clock of the AHB-Lite slave only

The two clocks are asynchronous, and the cluster makes no assumption on their phase or ratio. Every crossing
inside it is synchronized. Declare them asynchronous in your own constraints, and time the crossings inside
``tomah_fc`` only as its own constraints do.

Resets
------

``rst_n`` resets the core and ``hresetn`` the fabric side. Both are active low, may be asserted at any time without
a clock, and are released through a synchronizer inside the cluster. You may reset either domain alone, and the
interface document says what each does and gives each reset's minimum length in cycles of both clocks.

* Release ``hresetn`` synchronously to ``hclk``, as AHB-Lite requires. ``rst_n`` may be released at any time.
* The edge ports close as soon as ``rst_n`` falls, without a clock edge, and take no transfer while it is low.
* Start no AHB transfer while ``hresetn`` is low. A transfer that starts in the first cycle after the release is
  held with ``ahb_hreadyout`` low until the slave has left reset, and then completes.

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
     - static. 1 only for scan test. Change it only while ``rst_n`` is asserted.
   * - ``mbist_mode``
     - 0
     - static. 1 only for a memory BIST run. Change it only while ``rst_n`` is asserted.
   * - ``scan_en``
     - 0
     - 1 only while shifting, with ``test_mode`` at 1
   * - ``scan_in``
     - 0
     - drive with the chain data in shift mode, tie to 0 otherwise

With ``test_mode`` at 1 the reset synchronizers are bypassed, so ``rst_n`` and ``hresetn`` act directly. After a scan
test, hold both resets at their minimum length with ``test_mode`` at 0 before functional use.

Port budgets
------------

The cluster is timed with these external delays. Your side of each port must fit in the same figure.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ports
     - clock
     - input delay
     - output delay
   * - ``edge_update*``, ``edge_queue*``
     - ``clk``
     - 360 ps
     - 360 ps
   * - ``ahb_*``
     - ``hclk``
     - 1.25 ns
     - 1.25 ns
   * - ``scan_*``, ``test_mode``, ``mbist_*``
     - that of the mode
     - 45% of the period
     - 45% of the period
   * - every port in shift mode
     - 10 ns
     - 4.5 ns
     - 4.5 ns

Drivers are taken as ``BUFx4_ASAP7_75t_R`` and loads as 10 fF. Every edge and AHB input goes to a flop, with no logic
between pin and flop other than buffers. Every edge and AHB output comes from a flop, with one exception each.
``edge_update{i}_ready`` and ``edge_queue{p}_valid`` pass an AND gate with the core reset synchronizer's output, which
is placed at the north edge for that reason. ``ahb_hreadyout`` passes an AND gate with ``hresetn``, so that path
runs from pin to pin. Because ``hresetn`` rises just after an ``hclk`` edge, your side must see ``ahb_hreadyout`` fall
before the next ``hclk`` edge.

Die monitor keep-out
--------------------

The keep-out is a 30 x 30 um area centred across the spine, with its north edge level with the south partitions'
north edge, 5.1 um south of the die's centre line, at x 134.6 to 164.6 um and y 115.3 to 145.3 um from the die's
south-west corner. It holds the instance ``u_die_monitor`` of the black box ``die_monitor``, which the other team delivers.
The cluster puts no cell, wire or via of M1 to M7 over it. Its power reaches it through the M8 and M9 mesh, which
passes over it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - contents
   * - LEF, ``views/die_monitor.lef``
     - 30 x 30 um, class BLOCK, supply pins ``VDD`` and ``VSS`` on M8 only, obstructions on M1 to M7 over the whole
       outline
   * - Liberty, ``views/die_monitor.lib``
     - supply pins only, no signal pins or arcs, area 900 um2
   * - model, ``rtl/models/die_monitor.v``
     - a module with no ports

Replace these views with the delivered ones at chip assembly. The delivered macro must fit in the same outline and
use no routing layer below M8.

Hand-off views
--------------

The Makefile builds each level from a clean checkout and writes its hand-off views.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - contents
   * - GDS
     - layout of ``tomah_fc`` and of ``fc_partition``
   * - LEF
     - abstract of each level, pins and obstructions
   * - Liberty
     - timing model of each level at the SS and FF corners
   * - netlist
     - final Verilog netlist of each level, with scan and clock gates
   * - SPEF
     - extracted parasitics of each level at each corner
   * - SDC
     - constraints of each level per mode, ``func``, ``shift`` and ``bist``

The Liberty views rest on the typical-only register-file views with a 10% derate, so their macro arcs are estimates.
For timing across the levels, read each level's netlist and SPEF flat rather than the partition's Liberty.

Power pins and bumps
--------------------

The cluster has one supply, ``VDD``, and one ground, ``VSS``. They are fed only at the top's M8 and M9 mesh, at
feed points about 35 um apart on each rail, which the flow's ``power.sources`` list gives. Place your bumps on those
feed points. The static drop inside the cluster is held to 3% of the supply, 1% in each partition and 2% at
the top, with each register file counted at 2.0 mW.

Scan chains
-----------

``scan_in`` and ``scan_out`` are 61 bits wide. Chain n goes from ``scan_in[n]`` to ``scan_out[n]``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - bits
     - domain
     - chains
   * - 0 to 12
     - ``clk``
     - ``u_partition0``
   * - 13 to 25
     - ``clk``
     - ``u_partition1``
   * - 26 to 38
     - ``clk``
     - ``u_partition2``
   * - 39 to 51
     - ``clk``
     - ``u_partition3``
   * - 52 to 59
     - ``clk``
     - spine, core clock
   * - 60
     - ``hclk``
     - spine, fabric clock

Each chain holds at most 700 flops, so a load takes at most 7 us at 100 MHz. The scan flops have only an inverted
output, so a chain of an odd number of flops inverts its data from ``scan_in`` to ``scan_out``. Shift with
``test_mode`` and ``scan_en`` at 1, both clocks at 10 ns, and capture with ``scan_en`` at 0. Reset synchronizer flops are not in any chain.

Memory BIST
-----------

One run tests all 44 register files, with the four partitions in parallel, in 3,113 core cycles from the end of
the core reset in simulation. The masked-write element does not detect a write-mask bit of the upper half stuck at 1,
because the second masked write repairs the bit before it is read.

1. Assert ``rst_n``, set ``mbist_mode`` to 1, and release ``rst_n``. A run starts when the core reset ends. The update
   ports hold ready low for as long as ``mbist_mode`` is 1.
2. Wait for ``mbist_done`` to rise, or poll ``MBIST_STATUS`` over AHB until ``done`` is 1.
3. Read ``mbist_fail``, or ``MBIST_STATUS.fail``. If it is 1, read ``MBIST_FAIL0`` and ``MBIST_FAIL1`` for the failing
   macros. Macro index ``11 * partition + k`` names bank k for k from 0 to 7, frontier macro 0 and 1 for 8 and 9,
   and the queue for 10.
4. To run again, write ``CONTROL.MBIST_START``. It clears the AHB results at once, so a poll that follows never sees
   the old run as done.
5. Assert ``rst_n``, set ``mbist_mode`` to 0 and release ``rst_n`` to return to functional mode. The march overwrites
   every macro, so write ``FILL`` next.

``MBIST_START`` with ``mbist_mode`` at 0 gets an ERROR response. With ``mbist_mode`` at 1, ``START``, ``FILL`` and
``INDIRECT_DATA`` accesses complete but have no defined effect, so write only ``MBIST_START`` then. The AHB results
keep the last run's values across a core reset. After step 1 they may still show an earlier run until the new run ends, so check
``STATUS.mbist_running`` or write ``MBIST_START`` when you need a fresh result.
