Hold buffers after the clock tree
=================================

The clock tree stage builds the tree and then runs ``repair_timing -setup -hold -hold_margin 10`` in the flow
mode, where scan enable is free and the shift paths are timed with the core clock. In run P12 it took the
partition from 40,579 to 50,552 cells, and in the committed top run from 15,877 to 22,953. The cells were counted
by instance name and master in the place, cts, final and swap databases of both levels:

.. list-table:: Cells added at each stage, by kind
   :header-rows: 1

   * - kind
     - partition cts
     - partition final
     - top cts
     - top final
   * - hold buffers (``hold*``)
     - 8,024
     - 8,692
     - 6,169
     - 6,531
   * - tree buffers (``clkbuf_*``, ``delaybuf_*``, partition trunk)
     - 1,160
     - 1,160
     - 594
     - 594
   * - tree dummy loads (``clkload*``)
     - 741
     - 741
     - 312
     - 312
   * - setup and slew repair (``rebuffer*``, ``clone*``, ``wire*``, ``load_slew*``)
     - 50
     - 193
     - 1
     - 4
   * - port buffers (``input*``, ``output*``)
     - 0
     - 0
     - 0
     - 0
   * - scan (flops swapped in place at the floorplan)
     - 0
     - 0
     - 0
     - 0
   * - fill (not counted as cells)
     - 0
     - 70,281
     - 0
     - 67,457

Every figure is added to the place database, and repair removed a few of the placement's buffers (2 in the
partition's tree stage). The resizer's own summary in the partition's log reads ``Inserted 146
hold buffers`` for the same run, so you must count the database, not the log. Across the cluster, hold buffers
are 41,299 of the 228,755 cells of the final layouts (four partitions and the top), and the tree with its dummy
loads another 8,510.

Cause
-----

The partition's stage was run again from ``place.odb`` in a scratch folder, stopped after the tree, and every
endpoint with hold slack under the 10 ps margin was read (``find_timing_paths -path_delay min``, one path per
endpoint). At FF:

.. list-table:: Hold endpoints under 10 ps before repair, partition, FF
   :header-rows: 1

   * - class
     - endpoints
     - launch minus capture clock (mean, range)
   * - scan input, neighbours on different leaf clock nets
     - 4,399
     - -55.7 ps (-93.0 to -15.7)
   * - scan input, neighbours on one leaf clock net
     - 0
     -
   * - functional, different leaf clock nets
     - 1,516
     - -59.1 ps (-102.7 to -24.7)
   * - input ports (636 on ``lane0_data`` and ``lane1_data``)
     - 723
     -
   * - scan input from a ``scan_in`` port
     - 11
     -

At TT the same classes hold 2,453, 606, 684 and 11 endpoints, at SS 1,113, 44, 682 and 11. Of the 8,185
flop-to-flop scan hops, 6,054 joined flops on different leaf nets, because ``scan_order`` stitches by location
before the tree exists. Within one leaf net the clock pins are at most 3.9 ps apart and the shared clock path is
taken out by reconvergence pessimism removal, so none of the 2,131 hops on one leaf net failed. Across leaf nets,
the spread of the tree (early arrivals of 166.7 to 242.9 ps at the scan flops' clock pins) and 5% OCV on the paths that differ
leave the capturing flop up to 93 ps later, and a direct ``QN`` to ``SI`` connection needs one or more buffers.
The worst case is ``g_bank[3].u_bank/u_ram.read_pending``, which sits alone behind ``clkbuf_lone_1`` (115 ps of
that buffer alone at FF) and captures 74 ps after its neighbour.

Fix
---

``reorder_scan_chains`` in ``flow/lib/scan_reorder.tcl`` stitches the chains of each clock domain again after the tree
and before repair. It traces each chain from its ports, groups the flops by the net on their clock pin, cuts the
groups into one sector for each port pair (fanning out from a point behind the scan ports, at group boundaries,
at most 700 flops), runs out along one half of the sector and back along the other, orders each group by nearest
neighbour, and ends the chain at its flop nearest the scan output port that does not match ``*meta_q*``. Chains
keep their ports and their clock domain. It traces the chains again from their ports at the end and fails on a
chain that is broken or ends on a synchronizer's first stage. Buffers that drove only a scan input are removed.
The tree is not changed.

On the partition::

    scan: chain 0 on clk, 635 flops in 77 leaf groups, scan_in[12] to scan_out[12], last flop 32.1 um from its port
    scan: clk chains reordered by leaf clock net, 897 hops between leaf nets, 3 scan nets left undriven removed
    trial fan_repair before repair: 2844 hold endpoints under 10 ps at any corner, 611 of them scan inputs

Chains hold 619 to 636 flops (630 or 631 before), and the last flops lie 12.9 to 37.1 um from their ports. On the
top the clk chains hold 558 to 570 flops and the hclk chain 251, with 398 and 29 hops between leaf nets.

Results
-------

Both columns of each level were run at commit d18e7ac with this change, in one scratch folder, from the same tree, with the stage's repair command and 4
threads (``-max_buffer_percent 60`` at the top, as its clock settings give). The baseline reproduces P12 to one
cell.

.. list-table::
   :header-rows: 1

   * - figure
     - partition, as today
     - partition, reordered
     - top, as today
     - top, reordered
   * - hold endpoints under 10 ps before repair
     - 6,649
     - 2,844
     - 3,700
     - 1,865
   * - of them scan inputs
     - 4,410
     - 611
     - 2,045
     - 229
   * - hold buffers
     - 8,027
     - 3,644
     - 6,192
     - 3,430
   * - cells after the stage
     - 50,553
     - 46,179
     - 22,976
     - 20,224
   * - cell area (um2)
     - 7,080
     - 6,762
     - 3,453
     - 3,253
   * - SS setup WNS, TNS (ps)
     - -16.8, -240
     - -17.3, -223
     - -15.9, -36
     - -15.9, -46
   * - TT setup WNS (ps)
     - 89.1
     - 73.6
     - 70.4
     - 70.4
   * - hold WNS at SS, TT, FF (ps)
     - 9.1, -14.1, -25.3
     - 4.9, 0.3, -14.4
     - 19.4, 11.7, 5.0
     - 19.4, 14.3, 5.3
   * - hold TNS at FF (ps)
     - -345
     - -62
     - 0
     - 0

The reorder removes 4,383 hold buffers from each partition and 2,762 from the top, so 20,294 from the cluster. The
SS setup misses are the banks' result adders in both columns. In the partition the hold repair stops with
``RSZ-0064`` in both columns, and the worst end is ``read_pending`` in both.

Before repair the top's reordered chains read -288.1 ps of setup at SS, because one chain's nearest flop lies
192 um from its scan output port. Setup repair mended that with 12 buffers, but the top's spine has no flops near
its scan ports for some sectors.

Not done
--------

- The 1,516 functional endpoints across leaf nets and the 723 input-port endpoints are untouched. The first need
  a tree with less skew between leaf nets, the second a minimum input delay that is not 0 ps at the mean arrival.
- No stage was run past the tree, so routing, extraction and sign-off of the reordered chains were not seen.
- The scan shift simulation and the floorplan and scan check were not run on the reordered netlists. The only
  check of the new chains is the reorder's own trace from each port.
- The functional connections were not compared between the databases before and after the reorder.
- The top's trials read the partition views of the current ``views_flow``, which gave the same clock balance
  (``1 delay buffers, spine at 400.7 ps, partitions at 400.2 ps``) as the committed run.
