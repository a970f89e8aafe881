Release 1.2: both levels implemented anew
=========================================

Release 1.2 changes the RTL of both levels twice over: the BIST march (record Release 1.2 bench) and the queue
link's credits (record Release 1.2 bench: queue link rate and reset release). A functional ECO of release 1.1's
layouts had carried the march change into the partition (run P17, record Release 1.2 ECO), but the credits change
both levels again, so the design is laid out once more from synthesis with release 1.1's flow, floorplans,
constraints and settings. Runs P18 (partition) and T20 (top) are that build, in an empty build folder, with 12
threads at every stage that takes a thread count.

The build
---------

``make signoff-layouts THREADS=12`` was started in an empty build folder at commit 0c3de2c, which holds the new RTL
and the make files of the new build. The partition's stages up to detailed routing ran at 0c3de2c and its later
stages at 60fabd5. The commits between them change the bench, the bench's make file, the documents and the
records, none of them an input of a flow stage, and the stamps of every stage name their inputs by content. Each
level's ``stages.txt`` gives every stage's commit, times and threads.

The partition (run P18)
-----------------------

The partition's floorplan is release 1.1's, and its stages took 1 h 35 min from synthesis to the GDS, 62 min of it
in detailed routing. The router's markers fell from 17,984 after its first pass to 3,099, 2,696, 93, 6, 4, 4, 3 and
none after the ninth.

.. list-table:: Partition stages against release 1.1 (setup at SS, hold at FF)
   :header-rows: 1

   * - stage
     - P14 and P15 cells
     - P18 cells
     - P14 and P15 setup WNS / TNS (ps)
     - P18 setup WNS / TNS (ps)
     - P18 hold at FF (ps)
     - P18 utilization
   * - place
     - 40,154
     - 40,262
     - +0.2 / 0
     - -1.4 / -2
     - (ideal clock)
     - 49.7%
   * - tree
     - 45,658
     - 45,916
     - -16.7 / -316
     - -39.8 / -866
     - +1.0
     - 53.3%
   * - global route
     - 45,907
     - 46,437
     - -45.9 / -838
     - -48.4 / -1,914
     - +4.2
     - 53.6%
   * - route
     - 45,907
     - 46,437
     - -40.4 / -442
     - -36.0 / -1,044
     - +2.1
     - 53.6%
   * - swap
     - 45,907
     - 46,437
     - +7.3 / 0
     - +7.5 / 0
     - +2.1
     - 53.6%

The worst paths are release 1.1's: the banks' result adders into ``result_data`` (banks 4 and 6) and, from the
route stage on, the lane clock gates' enables from ``lane_valid``, which set the input-port setup at SS to -23.0 ps
on the routed layout. The ECO stage found no port without its buffer and no pin over its slew limit, and the swap
stage made 198 flavour swaps: 179 data cells to SL in six rounds, and 19 clock cells kept of 28 tried for skew. It
left setup at +7.5 ps at SS, input-port setup at +14.0 ps and hold at +2.1 ps at FF.

.. figure:: fc_partition-p18-swap.png
   :width: 50%

   Run P18's routed partition at its swap stage, from its DEF (M2 to M6).

The top (run T20)
-----------------

The top's floorplan, bumps and tree settings are release 1.1's, and it is placed on the partition's flow views of
P18's final stage and timed from the ECO stage on by the sign-off views of P18's swap stage. Its stages took 56
minutes from synthesis to the GDS, 33 of them in detailed routing (7,257 markers after the first pass, none after
the seventeenth). The global route gave each of 28 nets that cross the monitor's keep-out a repeater (23 in T17).

.. list-table:: Top stages against release 1.1 (setup at SS, hold at FF)
   :header-rows: 1

   * - stage
     - T16 and T17 setup WNS (ps)
     - T20 setup WNS (ps)
     - T16 and T17 hold at FF (ps)
     - T20 hold at FF (ps)
     - T20 cells
   * - tree
     - not recorded
     - -14.2
     - not recorded
     - +8.5
     - 20,741
   * - global route
     - +21.6
     - +31.2
     - +13.8
     - +13.7
     - 21,226
   * - route
     - -3.4
     - +7.8
     - -3.7
     - -8.6
     - 21,226
   * - swap (first build)
     - +6.2
     - -46.7
     - +1.8
     - -5.9
     - 88,549 with fill

The setup figure of the swap stage is not a miss of sign-off. The final and swap stages read -51.7 and -46.7 ps at
SS on the paths from ``scan_in[3]`` and ``scan_in[4]`` into partition 0's scan inputs, which the flow mode times at
the functional period, while the route and ECO stages read +7.8 and +7.7 ps on the same wires. Sign-off times
those paths only in the shift mode, at 10 ns (the functional and BIST modes hold them false, ``scan_inputs.sdc``),
and passed setup in every mode. Why the stages' readings differ was not traced.

Hold at FF was the miss. The swap stage slowed 36 cells by a flavour and left 8 paths under its margin of 3 ps,
since every one of them ran from a scan input port through buffers into a partition's scan input, and the stage
keeps a cell whose setup slack in the flow mode is under 30 ps. The first sign-off of T20 (``make signoff`` at
commit 3fbb677, stopped once the fix was known) read::

    FAIL  slack        56 of 57 items passed, 308 s
            fail hold/shift/FF: -0.002004 ns (at least 0), scan_in[51] to u_partition3/scan_in[12]; 1 of 15353
              endpoints miss, by 0.002004 ns in all

Every other check that had ended passed: equivalence, LVS, routing, clocks (port-register skew included),
electrical, crossings, bench, coverage, RTL, static drop and gate simulation among them. The partition's sign-off in
the same call gave SIGNOFF PASS with 28 checks.

The top's ECO stage now gives each hold endpoint under 3 ps a BUFx2 of the R flavour at its own pin, in up to three
rounds, and skips an endpoint whose setup slack is under 30 ps unless its path starts at a scan input port
(``flow/tomah_fc/eco.tcl``). A trial in a scratch copy of the build folder, at 4 threads, buffered 36 endpoints in
the first round and 11 in the second: one buffer took ``u_partition3/scan_in[12]`` from -8.6 to -3.1 ps, the second
past the margin. It routed 83 nets with no marker, and the swap stage then left hold at +3.0 ps at FF and setup
unchanged.

In the release build folder the ECO stage, at 12 threads (commit b68c9fb), buffered the same 36 and 11 endpoints,
routed 83 nets with no marker, and the swap stage made 12 swaps and left hold at +3.0 ps at FF.

.. figure:: tomah_fc-t20-die.png
   :width: 50%

   Run T20's routed top, drawn from its merged GDS with the partitions' contents (M2 to M4).

Sign-off
--------

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` at commit b68c9fb reused every stage but the top's ECO, swap and
GDS. It ran both sign-off runs side by side. The partition's gave SIGNOFF PASS with 28 checks, and the top's failed
one check::

    FAIL  levels       0 of 1 items passed, 0 s
            fail fc_partition: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL tomah_fc (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt,
      faults, record

The top's run had started while the partition's run was emptying its folder, so it found no passed run of the
partition's, and it counted none of the partitions' power (5.6 mW instead of the whole block's). Setup at SS read
+16.7 ps, hold at FF +6.6 ps in every mode, port-register skew 36.2 ps at SS and clock-pin slew 22.8 ps at TT.
Commit 57ac11b runs the partition's sign-off first and the top's after it, and the call at that commit reused every
flow stage and ended::

    SIGNOFF PASS fc_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tomah_fc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's figures are those of the call before, but for its power, now 144.9 mW with each partition counted at the
34.82 mW of its own run, and the static drop that follows from it: 1.531% on ``VDD`` and 1.415% on ``VSS`` at the
top, against 0.299% inside the partition. ``runs/signoff.csv`` holds this call's figures.

Own checks of the same call::

    PASS  partition:utilization  53.6% of 18298 um2 (routed, 53% to 54%)
    14 passed, 0 failed      (floorplan, scan and layers)
    PASS build/fc_partition/swap.v: SLVT 4336 LVT 12919 RVT 29182 of 46437 cells, 9.3% SLVT (limit 28.0%)
    PASS build/tomah_fc/swap.v: SLVT 905 LVT 8001 RVT 12367 of 21273 cells, 4.3% SLVT (limit 28.0%)
    3 passed, 0 failed       (four-state reset)
    256 passed, 0 failed     (update latency, 8 cycles)
    bench: 3 passed, 0 failed  (full reset sweep)

The scan shift and flat timing on the sign-off runs' netlists and extractions came last in the same call, which
ended with ``signoff: every step passed``. The same two checks had also run on copies of the call at b68c9fb's
outputs, which equal these but for the extraction's date line, with the same figures::

    PASS func SS: setup WNS 0.008 TNS 0.000, hold WNS 0.021 TNS 0.000 (ns)
    PASS func FF: setup WNS 0.146 TNS 0.000, hold WNS 0.005 TNS 0.000 (ns)
    PASS shift SS: setup WNS 0.447 TNS 0.000, hold WNS 0.021 TNS 0.000 (ns)
    PASS shift FF: setup WNS 0.682 TNS 0.000, hold WNS 0.005 TNS 0.000 (ns)
    PASS bist SS: setup WNS 0.008 TNS 0.000, hold WNS 0.021 TNS 0.000 (ns)
    PASS bist FF: setup WNS 0.146 TNS 0.000, hold WNS 0.005 TNS 0.000 (ns)
    6 passed, 0 failed
    61 passed, 0 failed      (scan shift through every chain, the hclk chain 251 flops)

Not run on these layouts: ``signoff run --release`` at either level, ``make handoff`` and the hand-off's BIST and
scan simulations.
