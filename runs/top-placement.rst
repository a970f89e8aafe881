Top placement and the AHB ready hold
====================================

Runs T1 to T3 placed the spine of ``tomah_fc`` around the four partition views, at the slow corner with OCV and
uncertainty in and ideal clocks. They decided the placement guides of the spine and the bound on the path from
``hresetn`` to ``ahb_hreadyout``.

Cause
-----

T1 used the first partition outline (144.3 x 145.3 um), so the die was 348.5 x 300.8 um, with an aspect of 1.16.
Its worst path was a single one::

    Startpoint: hresetn (input port)
    Endpoint: ahb_hreadyout (output port clocked by hclk)
                            909.00  909.00   max_delay
                           -1250.00 -341.00   output external delay
                                    -410.67   slack (VIOLATED)

``ahb_hreadyout`` is held low by ``hresetn`` itself between the release of the pin and the release of the AHB
slave, so that a transfer in the first cycle after the fabric reset waits. The general bound on ``hresetn``
(one core period) left nothing after the 1.25 ns output budget. The clk paths showed two placement faults. The
core reset synchronizer, whose output masks the twelve edge ports, was placed at the south end (-74 ps on
``edge_update6_ready``), and the transport registers sat 80 to 120 um from the pins that they drive, with one merged
register driving four pin bands.

Fix
---

The partition was resized to 117.5 x 143.1 um for 54% utilization, which gives a die of 297.5 x 300.8 um (aspect
0.99). The path from ``hresetn`` to ``ahb_hreadyout`` got its own bound of 1.5 ns with a written reason, because
``hresetn`` is released synchronously to ``hclk`` as AHB-Lite requires and the hold must reach the master within
that cycle. The floorplan fixes the core reset synchronizer at the north edge, each transport register level with
the partition pin that it drives, and the MBIST controller at the south end, and synthesis keeps the transport
registers of each partition apart.

Result
------

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - spine cells
     - SS WNS (ps)
     - SS WNS of clk paths (ps)
     - hold WNS, ideal clocks (ps)
   * - T1
     - 348.5 x 300.8
     - 15,010
     - -444.4
     - not separated
     - -14.3
   * - T2
     - 297.5 x 300.8
     - 14,918
     - -410.7
     - -38.2
     - -7.4
   * - T3
     - 299.3 x 300.8
     - 14,885
     - +68.2
     - +68.2
     - -7.6

In T2 the remaining clk misses were three ``scan_out`` paths from the north partitions to the south edge, which the
setup repair added to the place stage removes in T3. Not checked in these runs: clock trees, hold repair, routing and
IR drop.
