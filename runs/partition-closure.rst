Partition layout for closure
============================

Run P12 lays the partition out again for the misses of its first sign-off (`Sign-off correlation and the first ECO
<signoff-correlation.rst>`_). It takes the 54% outline of the RTL freeze, M5 straps every 2.7 um instead of 5.4 um,
synthesis with ``memory -nowiden``, a buffer on every port after the scan chains are stitched, and the static test
pins' exception in the flow SDC. The clock tree stage sizes the 22 register-file clock gates to ``ICGx8DC`` before
the tree is built, clusters sinks within 20 um, repairs long clock wires and gives each flop that the builder hung
on a branch net a buffer of its own. The run used 8 threads at commit 7279b7d.

.. image:: fc_partition-place.png
   :width: 480

Placement and clock tree
------------------------

Synthesis gave 39,010 cells and 8,198 flops (39,497 before, when the ``dirty_mask`` store was widened into two rows).
The core is 133.06 x 143.10 um, with a 40.6 um bank channel.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - setup WNS at SS (ps)
     - TNS (ps)
     - hold WNS SS / TT / FF (ps)
   * - place (ideal clock)
     - 40,579
     - 48.1%
     - -1.6
     - -2
     - +11.8 / +6.3 / -3.7
   * - cts
     - 50,552
     - 53.1%
     - -16.8
     - -240
     - +9.1 / -14.1 / -25.3

On the tree's database, with placement parasitics at SS, the worst clock pin slew is 51 ps (the register files'
read clocks had 289 to 308 ps in P10 at the same stage), and clock arrivals span 307 to 404 ps. The builder hung five
flops on branch nets of up to 136 um, with up to 188 ps of slew, before they were given buffers.

Clock leaf nets on the lower layers
-----------------------------------

The 154 ps of clock slew that sign-off found at TT on P10 sat on ten flops of a gated group in bank 3. Their leaf
net spanned 37 um, but the router laid 117 um of it, 76 um on M3 and 33 um on M2, with 4.8 kOhm in all. The global
router keeps clock leaf nets in the signal layers, so the clock layers M4 to M6 hold only the trunk. The top's leaf
nets with slew misses were on M2 and M3 as well.

Global routing round the centre column
--------------------------------------

The first global route of P12 read setup -540 ps and hold -186 ps at SS before repair, and the repair reached only
-118 ps. The worst paths were inside banks 4 to 7, whose cells the placer had spread over both sides of the centre
column of macros (573 to 1,111 cells of each bank east of it). A net of bank 6 from an inverter east of the column to
six loads 31 um west of it was routed 203 um long, on M2 to M5 round the end of the column, although M6 over the
macros was 13% used. The macros block M1 to M4, so M6 is the only horizontal layer across the column.

Global routing with ``-resistance_aware`` moves long nets to the upper layers. Each variant below routed the tree's
database with 4 threads and was timed by its global routes before any repair:

.. list-table::
   :header-rows: 1

   * - global route
     - setup WNS at SS (ps)
     - TNS (ns)
     - hold WNS at SS (ps)
     - bank 6 net (um)
   * - as before
     - -539.9
     - -365.9
     - -185.5
     - 203 (M2 to M5)
   * - M5 and M6 adjustment 0.1 and 0.05
     - -124.3
     - -17.3
     - -44.3
     - 39 (27 on M6)
   * - resistance-aware
     - -58.0
     - -9.5
     - -9.3
     - 38 (32 on M6)
   * - both
     - -55.6
     - -9.1
     - -16.8
     - 39 (27 on M6)

The flow now routes resistance-aware in every global route and in the ECO's incremental route, and keeps the
platform's adjustment of 0.25. The first global route's stage was stopped in hold repair, after setup repair had
reached -118.0 ps. With resistance-aware routing the stage read::

    groute: overflow 0
    groute: core 133.1 x 143.1 um, 51359 cells, 8365 sequential, SLVT 7.7%
    groute: cell area 7152 um2, macro area 2949 um2, utilization 53.5%
    groute: ss setup WNS -23.6 ps, TNS -551 ps, hold WNS 17.9 ps
    groute: tt setup WNS 92.9 ps, TNS 0 ps, hold WNS 14.0 ps
    groute: ff setup WNS 144.5 ps, TNS 0 ps, hold WNS 9.8 ps

Against P10 at the same stage (setup -113.0 ps, TNS -7,316 ps, 53,793 cells, 61.1%), the partition holds 2,434
fewer cells. Hold repair added 437 buffers instead of the 6,990 that P10's tree stage needed. The worst endpoint is
``g_bank[0].u_bank/result_data``, at the end of the bank's add, as in P10.

Detailed routing
----------------

The detailed router took 134 minutes with 8 threads and left no marker (11,983 after its first iteration). Timed by
the stage's own extraction, the routed partition reads::

    route: 0 router violations
    route: ss setup WNS -16.2 ps, TNS -161 ps, hold WNS -7.1 ps
    route: tt setup WNS 111.8 ps, TNS 0 ps, hold WNS -0.7 ps
    route: ff setup WNS 155.1 ps, TNS 0 ps, hold WNS -0.1 ps

The final stage filled it (121,640 cells with fill) with the same timing. P10 read -89.9 ps and TNS -5.26 ns by the
same extraction. Sign-off has not run on P12 yet, and its remaining setup and hold misses are for the ECO stage.

Sign-off of the final layout
----------------------------

``signoff run`` on P12's final layout (commit d1a6955, ``-j 6``, with ``--record``) fails on two groups. Setup
misses at SS by the same figure as the flow's own extraction, and 29 data pins miss the slew limit; every other
miss of P10 is gone: hold, clock-pin slew and port-register skew, static drop, the registers check and the port
buffers all pass. The tool's lines::

    FAIL  electrical   13 of 20 items passed
            fail slew/func/SS: 29 pins over; worst g_bank[1].u_bank/_1132_/A 0.3637 ns (at most 0.32), ...
            fail slew/func/FF: 10 pins over; worst g_bank[1].u_bank/u_compute/_1830_/A1 0.3228 ns (at most 0.32), ...
    FAIL  slack        52 of 55 items passed
            fail setup/func/SS: -0.016161 ns (at least 0), g_bank[4].u_bank/data_from_history1$_DFFE_PP_/QN to
                 g_bank[4].u_bank/result_data[62]$_DFFE_PP_/D; 25 of 18140 endpoints miss, by 0.1605 ns in all
    figures: ... setup_slack_ns=-0.016161 hold_slack_ns=0.0007 timed_endpoints=54825 ...

The verdict is ``SIGNOFF OPEN fc_partition (not signed off): 25 passed; open: slack, electrical``: each miss is on
the pending list. Among the passed checks, sign-off read a clock-pin slew of 39.9 ps (limit 60 ps at TT, P10 read
154 ps), port-register skew of 24.8 ps (limit 45 ps), static drop of 0.299% (limit 1%, P10 read 1.208%), no DRC
violation and 29 of 30 mutants caught. The slew and setup misses are for the ECO stage.

.. image:: fc_partition-final.png
   :width: 480

The final layout of P12 (M2 to M6): M6 (red) carries the long nets across the centre column of macros, as
resistance-aware global routing laid them.

The ECO stage on P12
--------------------

The ECO stage reads the final stage's extraction, repairs slew on 9 nets, setup and hold, and routes the changed
nets again. On P12 its repairs read, before routing::

    eco: routed: ss setup -16.2 ps (total -160.5 ps), hold -7.1 ps
    eco: repaired: ss setup -3.1 ps (total -3.1 ps), hold 17.3 ps
    eco: repaired: ff setup 155.1 ps (total 0.0 ps), hold 10.0 ps
    eco: 820 nets to route again

It added 289 hold buffers and left 3.1 ps of setup on bank 4's add, where each rebuffering move failed
(RSZ-0075). The detailed router then stopped twice, 20% and 60% into its first pass, on a scan flop's SE pin that no
change had touched (``DRT-1231 ... does not have access point``): the pins' access points are computed again beside
the wires that stay, and found none. The first pin lies more than 2 um from any new or resized cell, and routing its
cell's neighbours again did not help; taking the wires off the pin's own net did, as the router then passed that
place. The stage now routes again, up to five times, with the net of each pin that the router names unrouted, and
the partition's ECO takes the wires off its 363 scan enable nets before routing, since both pins were SE pins. This
run of the stage was stopped with the session's other runs before its router finished, so P12 is signed at its final
stage, and the ECO's routing is still to be seen. A run of the stage with the scan enable nets unrouted (6 threads,
commit d1a6955) passed both places where the router had stopped, without DRT-1231, but its first pass left 6,558
markers and its second was 60% through at 3,731 when it was stopped for the landing.

The top on the new outline
--------------------------

Run T11 is a trial of the top on views of P12's global-routing database, with placement-estimated parasitics for
the partition's timing models. The die grows to 330.37 x 300.78 um, as the freeze states, and the top reaches global
routing with no overflow::

    groute: core 330.4 x 300.8 um, 23619 cells, 4835 sequential, SLVT 4.6%
    groute: ss setup WNS -2.2 ps, TNS -2 ps, hold WNS 21.8 ps
    groute: tt setup WNS 78.1 ps, TNS 0 ps, hold WNS 13.4 ps
    groute: ff setup WNS 123.8 ps, TNS 0 ps, hold WNS 9.1 ps

The builder found no flop on a branch net at the top. A trial of the spine's tree with sinks clustered within 20 um,
on the database of run T10, made longer leaf nets (ten flop nets over 50 um against three) and 72 ps of
clock-pin slew at SS against 52 ps, so the top keeps the builder's default clustering.

The top on P12's views (T12)
----------------------------

Run T12 takes the top through every stage on views of P12's final layout, with 6 threads at commit e09752e. Global
routing had no overflow and met setup after repair (+0.3 ps at SS); detailed routing left no marker, but its
extraction reads::

    route: ss setup WNS -43.1 ps, TNS -180 ps, hold WNS -3.2 ps
    route: tt setup WNS 59.0 ps, TNS 0 ps, hold WNS -6.6 ps
    route: ff setup WNS 119.1 ps, TNS 0 ps, hold WNS -12.1 ps

The setup misses are the scan outputs in the functional mode (``scan_out[30]`` and ``scan_out[33]`` worst, 11
endpoints), whose routed wires run from the partitions' pins to the spine's south edge. The top's ECO stage (8
threads, commit d1a6955) resized 38 cells for -16.0 ps and repaired hold before routing (+26.9 ps at SS, +10.0 ps at
FF), with 751 nets to route again. Its router stopped on DRT-1231 at two spine pins (an SE pin and a D pin) after its
first pass, took the two nets' wires off and routed again; that second route read 1,299, 1,094 and 1,094 markers
after its first three passes and 547 after the fourth, and then stayed at 547 through its 64th pass, so the stage
failed on its marker count. 539 of the markers are metal spacing on M1 and M2 (the rest six shorts and two
end-of-line spacings), and 290 of them lie between a supply rail and one of 91 clock nets named ``clknet_0_*``,
the first level of the top's clock tree. These clock nets were not among the nets that the ECO unrouted: a
comparison of the final and ECO DEFs shows the same pins and the same cells on all 89 ``clknet_0_*`` nets, but
different wires, so the router's own repair passes took them up and laid them again, with tapered M2 stubs beside
the rails. Its extraction, before the stage failed, read::

    eco: ss setup WNS 0.3 ps, TNS 0 ps, hold WNS 18.7 ps
    eco: tt setup WNS 93.5 ps, TNS 0 ps, hold WNS 5.1 ps
    eco: ff setup WNS 149.2 ps, TNS 0 ps, hold WNS -4.3 ps

The ECO stage now takes the wires off every signal net, clock nets included, once the incremental global route
has laid the changed ones, and the detailed router lays the whole top again along the guides (commit 7bdd427, 8
threads). With the same repairs (102 hold buffers, 39 cells resized, 751 changed nets), the router read 7,138
markers after its first pass, 1,332 after its second and 20 after its fifth, like the route stage's 7,100, 1,225
and 20, and none after its fourteenth, in 1 h 17 min (peak 17.6 GB)::

    eco: every signal net is routed again: 23589 nets lose their wires
    eco: 0 router violations
    eco: ss setup WNS -0.3 ps, TNS -0 ps, hold WNS 18.4 ps
    eco: tt setup WNS 93.0 ps, TNS 0 ps, hold WNS 5.2 ps
    eco: ff setup WNS 148.7 ps, TNS 0 ps, hold WNS -4.1 ps

Hold at FF went from +10.0 ps before the routing (the repair's margin) to -4.1 ps on the new wires.

.. image:: tomah_fc-eco.png
   :width: 480

T12's ECO layout (M5, M6 and the M4 pins): the spine between the four partitions, with the channel between the
partition pairs and the register-file block at the centre.

