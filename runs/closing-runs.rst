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

The top's swap stage and sign-off
---------------------------------

The swap stage from the final layout (commit da77dce, 8 threads) read the extraction before the constraints and
found setup at SS -2.6 ps instead of the final stage's -10.4 ps::

    swap: routed: ss setup -2.6 ps (total -4.0 ps), hold 17.9 ps
    swap: routed: ff setup 136.7 ps (total 0.0 ps), hold -2.0 ps
    swap: routed: 1 pins over their slew limit
    vt: hold round 1: 59 paths under 3.0 ps, 59 cells one flavour slower, worst 3.1 ps
    vt: setup round 1: 0 cells on paths under 2.0 ps, 0 to SL, 0 kept for hold, worst -2.6 ps
    swap: 1 pins over their slew limit after the swaps: clone_1__21467_/SE

``signoff run signoff/tomah_fc.toml -j 12`` on that layout failed three checks::

    FAIL  electrical   10 of 19 items passed
            fail slew/func/SS: 1 pins over; worst clone_1__21467_/SE 0.3323 ns (at most 0.32)
    FAIL  slack        55 of 57 items passed
            fail output_setup/func/SS: -0.002573 ns (at least 0), u_partition0/scan_out[5] to scan_out[5]; 2 of 333 endpoints miss
    FAIL  crossings    9 of 11 items passed
            fail unlisted/func: 52 crossings with no [[crossing]] entry: scan_in[51] (asynchronous) to u_partition3.scan_in[12] (clk)

- Setup: both misses (``scan_out[5]`` and ``scan_out[37]``) leave a north partition's ``scan_out`` pin (571.7 ps from
  its clock pin in the slow view) through two BUFx12f that are SL already. The launching branch here is the
  partitions' own clock trunk, which the swap stage's clock chains did not follow, since they started only at a
  ``CLK`` pin. A trial with the north pair's buffer ``clk_partition_north`` at SL read +5.9 ps on ``scan_out[5]``
  with hold at every corner unchanged (FF 3.1 to 3.0 ps); ``clk_partitions_delay_buffer1`` at SL as well read
  +5.5 ps, so it was left. The chains now also start at a partition's ``clk`` pin (commit 42cbde8).
- Crossings: the scan inputs are false paths in the functional and BIST modes (``constraints/scan_inputs.sdc``), so
  sign-off takes them as asynchronous; inside a partition they reach only SI pins, which ``scan_en = 0`` deselects.
  ``signoff/tomah_fc.toml`` lists them under scheme ``other`` for those modes, with that reason; sign-off prints such
  an entry as not verified.
- Slew: ``clone_1__21467_/SE`` (an ``ICGx1`` made by repair's cloning) is the far end of a scan-enable net of 15
  loads, driven by the repeater ``wire8494`` (BUFx16f, SL already). Flavour swaps cannot mend it; a buffer can, and
  the ECO stage that adds one routes every net of the top again. It stays open in ``signoff/pending``.

The partition's stage chain ran again with the changed ``flow/lib/vt.tcl`` (its ECO and swap stamps include it):
its swap stage wrote a byte-identical database, DEF, netlist and swap list, so the signed partition and its views
stayed as they were. The top's swap stage then read::

    vt: skew round 1: 3 clock cells on paths under 2.0 ps, 3 tried, 2 kept, worst 6.9 ps
    swap: ss setup WNS 6.9 ps, TNS 0 ps, hold WNS 17.9 ps
    swap: tt setup WNS 90.2 ps, TNS 0 ps, hold WNS 10.4 ps
    swap: ff setup WNS 139.4 ps, TNS 0 ps, hold WNS 3.3 ps
    swap: 1 pins over their slew limit after the swaps: clone_1__21467_/SE

Flat timing of P13 and T14
--------------------------

``make check-flat-timing`` (``scripts/flat_timing.tcl`` in OpenSTA, 2 threads) read both sign-off runs' netlists
and parasitics, the four partitions flat under the top, in every mode at SS and FF::

    PASS func SS: setup WNS 0.006 TNS 0.000, hold WNS 0.020 TNS 0.000 (ns)
    PASS func FF: setup WNS 0.158 TNS 0.000, hold WNS 0.006 TNS 0.000 (ns)
    PASS shift SS: setup WNS 0.495 TNS 0.000, hold WNS 0.027 TNS 0.000 (ns)
    PASS shift FF: setup WNS 0.696 TNS 0.000, hold WNS 0.008 TNS 0.000 (ns)
    PASS bist SS: setup WNS 0.006 TNS 0.000, hold WNS 0.020 TNS 0.000 (ns)
    PASS bist FF: setup WNS 0.158 TNS 0.000, hold WNS 0.006 TNS 0.000 (ns)

The worst setup path at SS is inside ``u_partition0`` (``g_bank[3].u_bank/data_from_history1`` to
``result_data[62]``, +6.4 ps, as in the partition's own sign-off); the worst hold path at FF is inside it too
(``u_compactor/u_prefix/hold_index[1]`` to ``g_frontier[1].u_frontier/word_valid[31]``, +6.0 ps). P12 and T12 had
missed by 13.4 ps (setup) and 3.3 ps (hold) on crossing paths; with the top's tree now clocking spine and
partitions within 11.1 ps of each other, no crossing path is the worst. The flat-timing row of ``signoff/pending``
is gone. The full paths are in ``build/checks/flat_timing/MODE.CORNER.paths.txt`` after the same command.

The top's sign-off on T14
-------------------------

``signoff run signoff/tomah_fc.toml -j 14 --record`` on the swap stage of commit 42cbde8, with the partition views of
P13's signed layout (44 min)::

    OPEN  electrical   10 of 19 items passed
            fail slew/func/SS: 1 pins over; worst clone_1__21467_/SE 0.3323 ns (at most 0.32) [open: ...]
    PASS  slack        57 of 57 items passed
    PASS  crossings    12 of 12 items passed
    PASS  clocks       24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    figures: ... cell_area_um2=3371.3 wire_length_um=2.4291e+05 power_mw=144.87 period_ns=0.909 setup_slack_ns=0.006893 hold_slack_ns=0.006998 ...
    SIGNOFF OPEN tomah_fc (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +6.9 ps at SS (func and BIST) and hold +7.0 ps (shift, FF). IR drop 1.433% (limit 2%), clock-pin slew at TT
26.1 ps, port-register skew 42.1 ps (limit 45.45 ps). DRC ran on 211 of the die's 1,054 windows. The one open item is
the slew pin above, listed in ``signoff/pending``.

The top's ECO and swap (run T15)
--------------------------------

The one slew miss of T14, ``clone_1__21467_/SE``, is the scan enable of an ``ICGx1`` 168 um north of its driver, the
repeater ``wire8494`` (BUFx16f, SL), whose 14 other loads sit within 10 um of it. The wire's own resistance and
capacitance make most of that slew, so a buffer at the driver would drive the same wire. The top's ECO stage now adds
one BUFx4 halfway between the driver and the pins over the limit, and those pins alone hang on it
(``eco_repeat_slew_pins`` in ``flow/tomah_fc/eco.tcl``, commit 8fb976a)::

    eco: net net8463: 1 pins over their slew limit, repeater at (164.4, 155.0) um, driver at (163.8, 70.9), pins at (165.1, 239.1)
    eco: 2 nets to route again

Routing only those two nets met 569 spacing markers among the kept wires and then DRT-1231 on an untouched pin, so
the run was stopped (runs/eco-incremental.rst, which traces the markers to the tree's non-default rule). The stage
then routed every net again along its guides, 58 min with 8 threads::

    eco: every signal net is routed again: 22425 nets lose their wires
    eco: 0 router violations
    eco: ss setup WNS -13.8 ps, TNS -30 ps, hold WNS 13.9 ps
    eco: ff setup WNS 133.9 ps, TNS 0 ps, hold WNS -2.7 ps

The swap stage now starts from the ECO layout (``TOP_SWAP_FROM`` in ``flow/top.mk``) and reads the extraction before
the constraints::

    swap: routed: ss setup -10.0 ps (total -15.1 ps), hold 17.5 ps
    swap: routed: ff setup 136.2 ps (total 0.0 ps), hold -2.7 ps
    swap: routed: 0 pins over their slew limit
    vt: hold round 1: 70 paths under 3.0 ps, 70 cells one flavour slower, worst 2.9 ps
    vt: skew round 1: 3 clock cells on paths under 2.0 ps, 3 tried, 3 kept, worst 7.9 ps
    swap: ss setup WNS 7.9 ps, TNS 0 ps, hold WNS 22.8 ps
    swap: ff setup WNS 141.8 ps, TNS 0 ps, hold WNS 5.1 ps

.. list-table::
   :header-rows: 1

   * - top, at sign-off
     - T14 (swap from final)
     - T15 (swap from ECO)
   * - setup at SS
     - +6.9 ps
     - +7.9 ps
   * - hold at FF
     - +7.0 ps
     - +7.0 ps
   * - pins over the slew limit
     - 1 (332.3 ps at SS)
     - 0
   * - port-register skew
     - 42.1 ps
     - 41.4 ps
   * - static IR drop
     - 1.433%
     - 1.433%
   * - placed cells
     - 21,749
     - 21,750

``signoff run --only electrical`` on T15's swap stage passed every slew item and asked for the pending slew row to
go, which commit cdb387a removed. T15's layout is ``runs/tomah_fc-die.png``, drawn from the merged GDS with the
partitions' contents (M2 to M4).

Sign-off from a clean checkout
------------------------------

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` ran in one call on a clean clone of commit cdb387a, with ``build/``
linked to the kept build folder and ``FLOW_BUILD`` set to it. Every flow stage was reused by the content of its
inputs: the partition at P13's swap stage and the top at T15's. The sign-off runs took 23 min (partition) and 30 min
(top)::

    SIGNOFF PASS fc_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.006423 hold_slack_ns=0.003341 ...
    PASS  drc          3 of 3 items passed, 1773 s
            note: the deck ran on 211 of the die's 1054 windows; --seed draws others
    figures: ... cell_area_um2=3371.4 wire_length_um=2.4293e+05 power_mw=144.88 period_ns=0.909 setup_slack_ns=0.007871 hold_slack_ns=0.006985 ...
    SIGNOFF PASS tomah_fc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are in ``runs/signoff.csv``. The own checks of the same call follow in the section below.

The own checks of the same call::

    PASS  partition:utilization  51.4% of 19040 um2 (at most 54%)
    PASS  top:channels  west 10.248 um, east 10.248 um (at most 12.0)
    PASS  top:scan_chains  9 chains, longest 566 flops (at most 700), 4741 scan flops
    14 passed, 0 failed
    PASS /var/cache/tomah-fc/build/fc_partition/swap.v: SLVT 4291 LVT 13051 RVT 28743 of 46085 cells, 9.3% SLVT (limit 28.0%)
    PASS /var/cache/tomah-fc/build/tomah_fc/swap.v: SLVT 1143 LVT 7554 RVT 13053 of 21750 cells, 5.3% SLVT (limit 28.0%)
    PASS netlist: every control output known from the first edge after reset
    maximum latency 8 cycles, minimum 8, over 256 updates (limit 10)
    61 passed, 0 failed
    PASS func SS: setup WNS 0.006 TNS 0.000, hold WNS 0.020 TNS 0.000 (ns)
    PASS func FF: setup WNS 0.158 TNS 0.000, hold WNS 0.006 TNS 0.000 (ns)
    6 passed, 0 failed
    signoff: every step passed

The call took 1 h 27 min. Scan shift, flat timing and the BIST run are in runs/handoff-results.rst. The release runs
follow in the README, section Release 1.0.

Release runs
------------

``signoff run --release`` at both levels ran on a clean clone of commit 4127d3c, which adds the record of the clean
``make signoff`` to cdb387a and changes nothing else that sign-off reads. The layouts are the same (the top with 8
jobs in 58 min, the partition with 4 in 57 min)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tomah_fc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fc_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Build from an empty folder
--------------------------

Release 1.0 was then built as a new user would build it: a clean clone of commit 6c6e5e2 (whose RTL, flow,
constraints and sign-off configuration equal cdb387a's), an empty build folder and ``make signoff THREADS=14``
alone. Every stage of both levels ran, and the call ended::

    SIGNOFF PASS fc_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tomah_fc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS  partition:utilization  51.4% of 19040 um2 (at most 54%)
    PASS func SS: setup WNS 0.006 TNS 0.000, hold WNS 0.020 TNS 0.000 (ns)
    PASS func FF: setup WNS 0.158 TNS 0.000, hold WNS 0.006 TNS 0.000 (ns)
    signoff: every step passed
    real	275m30.774s

.. list-table::
   :header-rows: 1

   * - part
     - time
   * - partition, synthesis to GDS
     - 1 h 37 min (detailed routing 58 min)
   * - top, floorplan to GDS
     - 1 h 29 min (the ECO's routing of every net 38 min)
   * - sign-off runs, partition and top
     - 18 min and 26 min
   * - own checks
     - 25 min
   * - whole call
     - 4 h 36 min

Every figure of the README's targets table came out as in P13 and T15, which were built stage by stage with 8
threads, so the flow rebuilds the signed layouts from the committed files, and a full rebuild fits in one working
session. The lock check was not applicable in that clone, so the call did not compare the limits with their
locked copy.
