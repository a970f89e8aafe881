Closing runs P13 and T14
========================

Run P13 is the partition's closing run (runs/partition-p13.rst). Run T14 is the top's full run on the views of P13's
final layout, with 8 threads, in the build folder that holds P13: synthesis to placement at commit 5309140, the
tree at commit 5298e07, global routing onward at commit 42c1477.

The top's tree: latency balance
-------------------------------

The top's tree stage delays whichever side is early, the spine's registers or the partitions', with one BUFx4 at a
time ahead of its root until the two mean arrivals at SS lie within 10 ps (``flow/tomah_fc/clock.tcl``). On the views
of P13's final layout each buffer moved the gap by about 27 ps, and the loop went round the bound without meeting
it until its limit of 40 buffers::

    clock: spine registers at 405.9 ps, partition registers at 453.2 ps
    clock: spine registers at 428.4 ps, partition registers at 406.9 ps
    clock: spine registers at 423.2 ps, partition registers at 434.3 ps
    clock: spine registers at 450.1 ps, partition registers at 434.9 ps
    clock: spine registers at 450.7 ps, partition registers at 461.7 ps
    ...
    Error: stage.tcl, 34 the spine and the partitions stay more than 10 ps apart

A buffer that widens the gap is now taken out again, and the loop ends at the narrower gap, which must lie within
15 ps, about half a buffer's delay (commit 5298e07)::

    clock: spine registers at 450.1 ps, partition registers at 434.9 ps
    clock: last delay buffer taken out: spine registers at 423.2 ps, partition registers at 434.3 ps
    clock: 2 delay buffers, spine at 423.2 ps, partitions at 434.3 ps
    cts: core 330.4 x 300.8 um, 21248 cells, 4835 sequential, SLVT 5.2%
    cts: ss setup WNS -60.5 ps, TNS -279 ps, hold WNS 18.5 ps
    cts: ff setup WNS 75.8 ps, TNS 0 ps, hold WNS 8.5 ps

The partitions' registers are clocked 11.1 ps after the spine's at SS on the placement estimate.

The top's global routing: margins for the routed wires
------------------------------------------------------

From run T12's global routing to its routed top, setup at SS fell by 43.4 ps on the scan outputs' long wires, and
the ECO that mended it routed every net again (81 min). Global routing now repairs setup with a margin of 45 ps
(``-setup_margin``) and hold with 15 ps, 5 ps above the 10 ps that the top keeps for flat timing
(``flow/tomah_fc/route.tcl``). A first attempt with a hold margin of 32 ps, from T12's routed hold shift, found 5,553
endpoints to repair and had not ended after 25 minutes; T12's routed hold figures had been read against a
reference register chosen without parasitics (runs/partition-p13.rst), so that shift was not taken as real. With
45 ps and 15 ps (commit 42c1477)::

    [INFO RSZ-0094] Found 79 endpoints with setup violations.
    final |  0 | 118 | 23 | 0 | 0 | +0.0% | 4.125 | -13525.7 | 0.0 | 20 | scan_out[4]
    groute: overflow 0
    groute: core 330.4 x 300.8 um, 21749 cells, 4835 sequential, SLVT 5.2%
    groute: ss setup WNS 4.1 ps, TNS 0 ps, hold WNS 30.7 ps
    groute: tt setup WNS 91.6 ps, TNS 0 ps, hold WNS 22.0 ps
    groute: ff setup WNS 141.3 ps, TNS 0 ps, hold WNS 13.3 ps

Setup repair could not reach its margin on 20 endpoints, the worst of them ``scan_out[4]``, and ended at +4.1 ps
of real slack, against -21.5 ps on the trial T13.

The top's detailed routing and final stage
------------------------------------------

Detailed routing took 1 h 19 min with 8 threads and ended with no marker. The stage reports read the extraction of
the routed wires, with the port budgets' reference register chosen when the constraints were read, before any
parasitics (runs/partition-p13.rst)::

    route: 0 router violations
    final: core 330.4 x 300.8 um, 89557 cells, 4835 sequential, SLVT 3.7%
    final: ss setup WNS -10.4 ps, TNS -28 ps, hold WNS 14.4 ps
    final: tt setup WNS 79.6 ps, TNS 0 ps, hold WNS 7.7 ps
    final: ff setup WNS 130.5 ps, TNS 0 ps, hold WNS -2.0 ps

Setup at SS fell by 14.5 ps from global routing (T12: 43.4 ps), and hold at FF by 15.3 ps. The ECO stage began on
this layout and was stopped: with the top's ECO it would route every net again, and its repairs would read the
port budgets against a reference register chosen without parasitics, as these figures do. The top's swap stage
now starts from the final layout (``TOP_SWAP_FROM`` in ``flow/top.mk``, commit da77dce); it reads the extraction
before the constraints and changes no wire.
