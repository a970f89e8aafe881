tomah-fc release notes
======================

tomah-fc is released as one hard block, ``tomah_fc``, which holds four copies of the hardened partition
``fc_partition`` around a spine. A release is the commit at which both levels were built from an empty build folder
and signed off, and its figures come from the runs of that build. Later commits of a release add only its records
and documents.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - runs (partition, top)
     - state
   * - 1.0
     - cdb387a
     - P13, T15
     - signed off
   * - 1.1
     - 03dd2b6
     - P15, T17
     - signed off
   * - 1.2
     - not yet released
     - P18, T20
     - BIST march and queue credits, implemented anew

Building a release
------------------

You build every release with ``make signoff`` from an empty build folder, using the tools that the README lists. A
build counts only when ``signoff`` ends with SIGNOFF PASS at both levels and every own check of the call passes.

Building releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Main moves on, so you check out the release's commit beside the project's locked limits and build it there. For
release 1.1::

    git worktree add ../tomah-fc-1.1 03dd2b6
    cd ../tomah-fc-1.1
    ln -s /path/to/an/empty/folder build
    make signoff THREADS=14

For release 1.0 you use commit cdb387a in the same way. The build folder needs about 40 GB.

Building release 1.2
~~~~~~~~~~~~~~~~~~~~

Release 1.2 is built as release 1.1 is, by ``make signoff`` at its own commit from an empty build folder::

    make signoff THREADS=12

The call runs the flow of both levels with 12 threads, writes the partition's flow views and sign-off views three
at a time, and then runs the two sign-off runs and the own checks of the layouts side by side. The checks that
read the sign-off runs' netlists and extractions come last. The top's sign-off run follows the partition's, because
it accepts the partition's GDS only once a run of the partition's own has passed it. The flow stages of both levels
took 2 h 47 min with 12 threads in release 1.2's build folder, and the sign-off runs and checks about an hour
more.


Release 1.2
-----------

Release 1.2 corrects the memory BIST march and sizes the queue link's credits to their loop. Both change the RTL of
both levels, so release 1.2 is implemented anew from synthesis, with release 1.1's flow, floorplans, constraints,
limits and goals. It is not yet released.

The fault and its fix
~~~~~~~~~~~~~~~~~~~~~

Each property bank word holds two vertices, one in each 32-bit half, and a property write updates one vertex under a
half mask. A write-mask bit stuck at 1 lets its bit be written on every write. In functional mode every write to
one vertex then also overwrites one bit of the other vertex in the same word.

Release 1.1's march checks the mask in one masked element, which writes each word twice, low half first and high
half second, with the half that each write's mask excludes inverted. The data bit behind a stuck-at-1 mask bit
takes every write, so it ends with the data of the last write to its word. For a bit of the low half, that last
write carries the low half inverted, and the read that follows fails. For a bit of the high half, the last write
carries the correct high half, so the bit is right again before any read. Because the engine always wrote the low
half first, no sequence of the controller's commands could reach this fault, and release 1.1 misses a write-mask bit
of the upper half stuck at 1 in both macro kinds.

Release 1.2 adds a descending masked element, which writes the high half first and the low half second, and a
final ascending read. A stuck-at-1 bit of the low half now fails the read of element 13 and one of the high half
the read of element 14. The march is given in the specification, section Memory BIST. The changes are:

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - change
   * - ``fc_partition``
     - MBIST engine
     - The next-data and next-mask logic of the 64-bit write-data and write-mask registers takes the element's
       descending bit. The phase register, the command bus and the partition's ports are unchanged.
   * - ``tomah_fc``
     - MBIST controller, in the spine
     - The march has 14 elements instead of 13. The element counter keeps its width.

The operations of the march take 26 x 128 = 3,328 cycles, against 23 x 128 = 2,944 in release 1.1. The bench run
``mbist_mask`` requires that every write-mask bit stuck at 0 or at 1, in either half and in both macro kinds, is
detected and names its own macro.

The queue link's rate
~~~~~~~~~~~~~~~~~~~~~

A credit of the queue link is held from the edge at which the partition reads its queue macro until the count in the
partition sees it again, and that loop is 9 cycles long. Release 1.1 gave 8 credits, so a link whose ready is held
at 1 sent 8 words in every 9 cycles, and a full frontier's 512 words took 575 cycles instead of 512 (3.56 vertices a
cycle instead of 4). Release 1.2 sets ``QUEUE_BUFFER_DEPTH`` to 9. The partition starts with 9 credits, and each
north buffer holds 8 words beside its output register. The specification, section Pins and mirroring, derives both
credit loops. The lanes' loop is 6 cycles, within their 8 credits, and is unchanged.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - change
   * - ``fc_partition``
     - queue
     - The link credit count starts at 9 instead of 8. Its width is unchanged.
   * - ``tomah_fc``
     - north queue buffers, in the spine
     - Each of the four buffers holds 8 entries instead of 7, and its entry count is 4 bits wide instead of 3.

The bench's ``queue_rate`` part requires each link's 512 words of a full frontier within 512 cycles from the first
to the last.

Layout
~~~~~~

Both levels run release 1.1's flow from synthesis. The partition's outline, macro places and pin band, and the top's
floorplan, bumps and clock tree settings are release 1.1's. A functional ECO of release 1.1's layouts carried the
BIST change alone and was signed off at the partition (run P17), but the queue credits change both levels again,
and a new implementation lays the design out once. The ECO's make files and scripts stay in the tree outside the
build (``flow/start.mk``, ``flow/eco.mk``, ``flow/lib/function_eco.tcl`` and ``flow/lib/function_patch.py``), and
run at commit 416a16b. Their record is Release 1.2 ECO.


Build and sign-off
~~~~~~~~~~~~~~~~~~

The flow stages ran in an empty build folder from commit 0c3de2c, with 12 threads (runs P18 and T20, record
Release 1.2: both levels implemented anew). The first sign-off of the top missed hold in the shift mode by 2.0 ps
at FF, on a path from a scan input port into a partition's scan input, which the swap stage cannot slow. Commit
b68c9fb gives the top's ECO stage slow buffers at such endpoints, and its ECO, swap and GDS stages ran again. The
``make signoff`` call at that commit passed the partition, and failed the top's check levels alone, because the two
sign-off runs started together. Commit 57ac11b runs them in order, and ``make signoff THREADS=12
SIGNOFF_ARGS=--record`` at that commit reused every flow stage by the content of its inputs and ended::

    SIGNOFF PASS fc_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tomah_fc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks of the layouts passed in the same call: the floorplan, scan and layer check (14 of 14, routed
utilization 53.6%), the SLVT share (9.3% and 4.3%), the four-state reset check, the update latency (8 cycles) and
the full reset sweep, and then, on the sign-off runs' netlists and extractions, the scan shift through all 61
chains and flat timing in every mode at SS and FF (worst setup +8 ps at SS, worst hold +5 ps at FF). The call
ended with ``signoff: every step passed``.

Release 1.1 against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's figures are from the sign-off of P15 and T17 and from the own checks of the same build, release 1.2's
from the sign-off of P18 and T20 and the own checks of the call at commit 57ac11b. T17's sign-off figures equal
those of T16, whose layout it repeats byte for byte. Each slack is the worst of the level's three modes, outputs
included. The records hold no sign-off figure of release 1.1's partition setup at FF or hold at SS.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (P15, T17)
     - release 1.2 (P18, T20)
   * - partition setup at SS / FF
     - +7.3 ps / not in the records
     - +7.5 ps / +152.2 ps
   * - partition hold at SS / FF
     - not in the records / +3.6 ps
     - +20.6 ps / +4.9 ps
   * - top setup at SS / FF
     - +5.8 ps / +148.5 ps
     - +16.7 ps / +145.6 ps
   * - top hold at SS / FF
     - +28.7 ps / +3.1 ps (shift mode; +29.8 ps and +8.5 ps in func)
     - +32.2 ps / +6.6 ps (every mode)
   * - flat timing, func, setup at SS / FF
     - +7 ps / +156 ps
     - +8 ps / +146 ps
   * - flat timing, func, hold at SS / FF
     - +23 ps / +4 ps
     - +21 ps / +5 ps
   * - port-register skew at SS, partition / top (limit 45.45 ps)
     - 32.8 ps / 45.33 ps
     - 34.1 ps / 36.2 ps
   * - static IR drop, partition / top
     - 0.299% / 1.527%
     - 0.299% / 1.531%
   * - complete BIST run (``+test=mbist``)
     - 3,113 cycles
     - 3,509 cycles
   * - cells, partition / top / cluster
     - 45,907 / 21,635 / 205,263
     - 46,437 / 21,273 / 207,021

Known limitations
~~~~~~~~~~~~~~~~~

Every known limitation of release 1.1 carries over but the undetected write-mask bit of the upper half stuck at 1
and the queue link's rate. The figures below are release 1.2's where a run of release 1.2 gives them, and release
1.1's otherwise.

* Every timing figure rests on the register files' typical-only views, derated by 10%, and is an estimate.
* The top's port registers at SS lie within 36.2 ps of the mean clock arrival in T20, against the limit of
  45.45 ps (45.33 ps in T17). The earliest is ``u_spine.g_edge[1].u_edge.entry_word[0][25]``.
* P13's first sign-off failed its port-register skew, and why the lane registers' arrival moved before the next run
  was not read. It did not recur on P14 and P15.
* The partition's views read hold into the partition 1.1 to 2.8 ps optimistic against flat timing from the scan
  inputs and from ``scan_en``, and the cause was not found. Time across both levels flat.
* The top's views keep the model's single delay on the arcs from an input to an output (``hresetn`` to
  ``ahb_hreadyout``, ``rst_n`` to the edge ports' ready and valid outputs), with no early arc.
* Sign-off's DRC draws a sample of windows (42 of 210 on the partition, 205 of 1,023 on the top, in P18 and T20),
  so the rest of each die is not checked by the deck.
* The bench cannot show three of the protocol models' counterexamples at the ports, because other waits cover them.
  The reset runs of the signoff command's bench check place a reset in every fourth cycle in the middle of a long
  command; the full sweep, with one in every cycle, runs in ``make signoff`` only, since it would take about 34 s of
  the check's 40 s. The top's drawn mutants #5 and #107, in the engine's write-data logic, survive: #5 changes only
  the half that the descending element's first write masks out, which the second write rewrites, and #107 only
  data in a cycle when no macro writes. Outside the change, two top mutants (``done_expected`` in
  ``fc_spine_sequencer``, ``data_valid`` in ``fc_bank``) and the partition's clock-gate scan enable survive.
* The floorplan check reads routed wires by their centre lines only, so a via in the keep-out or above the layer
  limit passes.
* The top's global routing stops with GRT-0183 where a net's pins lie within the width of the monitor's keep-out.
  The flow places a repeater in a side channel for each such net (28 on T20).
* The top's final and swap stages read setup at SS 47 to 52 ps short on the paths from ``scan_in[3]`` and
  ``scan_in[4]`` into partition 0, which the flow mode times at the functional period, while its route and ECO
  stages read +7.8 ps on the same wires. Sign-off times those paths only in the shift mode and passes them. Why the
  stages differ was not traced.

Release 1.1
-----------

Release 1.1 is commit 03dd2b6; later commits add only its records and documents. It sizes the partition again for
54% utilization from P13's routed area (9,787 um2), which gives a core of 127.872 x 143.1 um and a die of
130.032 x 145.26 um (18,888.4 um2), and a top of 320.004 x 300.78 um (96,250.8 um2), against the outline goals of
19,000 and 96,600 um2. The RTL, the bench, the constraints' budgets and every other limit are those of release 1.0.
The run record is Release 1.1: the partition at 54%.

.. figure:: ../runs/tomah_fc-t17-die.png
   :width: 50%

   The routed ``tomah_fc`` of release 1.1 (run T17), drawn from its merged GDS with the partitions' contents (M2 to
   M4).

.. figure:: ../runs/fc_partition-p14-swap.png
   :width: 50%

   One routed ``fc_partition`` of run P14, from its DEF (M2 to M6). The release build's P15 wrote the same DEF byte
   for byte.

Build and sign-off
~~~~~~~~~~~~~~~~~~

One ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` was started from an empty build folder at commit 34e90c0 and
finished at commit 03dd2b6. The partition's stages up to detailed routing ran at 34e90c0 and every later stage at
03dd2b6, which differs from 34e90c0 only in ``flow/lib/views.tcl``, an input of no partition stage. Every stage of
both levels ran in that build, none taken from another build, with the commit, times and threads of each in its
level's ``stages.txt``. The call gave SIGNOFF PASS for ``fc_partition`` (run P15) and for ``tomah_fc`` (run T17),
and every own check passed: flat timing in every mode at SS and FF, scan shift through all 61 chains of the routed
netlists, the four-state reset check, update latency, the floorplan, scan and layer check with the routed
utilization floor, and the SLVT share. The call ended::

    SIGNOFF PASS fc_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tomah_fc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  partition:utilization  53.3% of 18298 um2 (routed, 53% to 54%)
    14 passed, 0 failed      (floorplan, scan and layers)
    PASS build/fc_partition/swap.v: SLVT 4074 LVT 12916 RVT 28917 of 45907 cells, 8.9% SLVT (limit 28.0%)
    PASS build/tomah_fc/swap.v: SLVT 1118 LVT 7758 RVT 12759 of 21635 cells, 5.2% SLVT (limit 28.0%)
    3 passed, 0 failed       (four-state reset)
    256 passed, 0 failed     (update latency, 8 cycles)
    61 passed, 0 failed      (scan shift through every chain)
    PASS func SS: setup WNS 0.007 TNS 0.000, hold WNS 0.023 TNS 0.000 (ns)
    PASS func FF: setup WNS 0.156 TNS 0.000, hold WNS 0.004 TNS 0.000 (ns)
    6 passed, 0 failed       (flat timing, func, shift and bist at SS and FF)
    signoff: every step passed

The build reproduced the development runs P14 and T16 byte for byte (their DEFs and netlists), although those ran
their stages with 5 to 10 threads and this build with 14.

Release bars: ``signoff run --release`` at both levels on those layouts, in a clean clone beside the locked limits
with the new record (commits ebd2dcb for the partition and df18006 for the top, whose flow inputs equal 03dd2b6's),
gave SIGNOFF PASS with nothing open and every figure within the record: ``fc_partition`` 29 passed (49 min with 4
jobs), ``tomah_fc`` 30 passed (47 min with 8 jobs).

Hand-off: ``make -j 5 handoff THREADS=14`` in the build's clone, clean at commit 03dd2b6, wrote the 25 files of both
levels and the monitor, each with its checksum, into ``build/handoff/manifest.csv`` in 17 min, with the top's
Liberty views at SS, TT and FF (514 data inputs and 333 outputs each).

CI (``.ci/run`` with an empty HOME, which calls ``make ci``) passed at commits ebd2dcb and 6c789e7 in fresh clones
(18 and 13 min, with the CI build folder of earlier runs).

Targets and results
~~~~~~~~~~~~~~~~~~~

Each figure names the run that made it, in the runs index, or the check that measured it. The sign-off figures come
from P15 (partition) and T17 (top), each on its swap stage, and are recorded in ``runs/signoff.csv``. Both levels'
flows ran with 14 threads. Every timing figure rests on the typical-only register-file views, derated by 10%, and is
an estimate.

.. list-table::
   :header-rows: 1
   :widths: 22 20 34 24

   * - target
     - limit
     - measured
     - from
   * - sustained update rate, collision-free traffic
     - 8.0 a cycle
     - 8.00
     - bench run ``+test=workload``
   * - complete BIST run
     - under 20,000 cycles
     - 3,113
     - bench run ``+test=mbist``
   * - north edge to property write, no contention
     - at most 10 cycles
     - 8 (every port, partition and bank)
     - ``make check-latency``
   * - core clock, setup at SS, partition
     - 0 ps
     - +7.3 ps
     - sign-off on P15
   * - core clock, setup at SS, top
     - 0 ps
     - +5.8 ps, scan outputs included
     - sign-off on T17
   * - hold, every corner
     - 0 ps
     - +3.6 ps partition, +3.1 ps top (shift mode; +8.5 ps in func)
     - sign-off on P15 and T17
   * - data-pin slew
     - 320 ps
     - none over at either level
     - sign-off on P15 and T17
   * - flat timing, both levels
     - 0 ps
     - func, shift and BIST met at SS and FF: setup +7 ps, hold +4 ps
     - ``make check-flat-timing`` in the same call
   * - clock-pin slew at TT
     - 60 ps
     - 32.9 ps partition, 33.7 ps top (port-register skew 32.8 ps and 45.33 ps, limit 45.45)
     - sign-off on P15 and T17
   * - static IR drop
     - 1% partition, 2% top
     - 0.299% partition, 1.527% top
     - sign-off on P15 and T17
   * - DRC, LVS, equivalence, gate simulation
     - clean
     - pass at both levels; DRC on the windows that the deck drew, 42 of 210 (partition) and 205 of 1,023 (top)
     - sign-off on P15 and T17
   * - router markers
     - none
     - 0 at both levels
     - runs P15 (route) and T17 (ECO, 4 nets routed again); the swap stages keep every wire
   * - die area
     - 19,000 um2 partition, 96,600 um2 top
     - 18,888.4 um2 and 96,250.8 um2
     - sign-off on P15 and T17
   * - partition utilization
     - 54%
     - 53.3% on the routed P15 (floor 53%)
     - ``make check-floorplan`` in the same call
   * - channels between partitions
     - at most 12 um
     - 10.248 um
     - ``make check-floorplan`` in the same call
   * - SLVT share at each level
     - at most 28%
     - 8.9% partition, 5.2% top
     - ``scripts/check_vt_share.py`` in the same call
   * - scan chain length
     - at most 700 flops
     - 626 (13 partition chains), 569 (8 spine clk chains), 251 (hclk chain)
     - ``make check-floorplan`` in the same call
   * - scan shift through every chain
     - every chain
     - 61 chains, 64 bits each, 0 failed, on the routed netlists of P15 and T17
     - ``make check-scan-shift`` in the same call
   * - RTL line and branch coverage
     - 90%
     - 99.23% and 99.51% (``tomah_fc``), 100% and 100% (``fc_partition``)
     - sign-off coverage
   * - mutants caught
     - 26 of 30, 14 of 20 in control
     - 28 of 30 and 19 of 20 (``tomah_fc``), 29 of 30 and 20 of 20 (``fc_partition``)
     - sign-off mutants
   * - placed cells, cluster
     - about 125,000 (27,000 a partition, 17,000 the spine)
     - 205,263 (45,907 a partition, 21,635 top)
     - runs P15, T17; section Cell count

Against release 1.0
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (P13, T15)
     - release 1.1 (P15, T17)
   * - partition die
     - 135.216 x 145.26 um, 19,641.5 um2
     - 130.032 x 145.26 um, 18,888.4 um2
   * - top die
     - 330.372 x 300.78 um, 99,369.3 um2
     - 320.004 x 300.78 um, 96,250.8 um2
   * - partition utilization, routed
     - 51.4%
     - 53.3%
   * - cells, partition / top / cluster (signed layouts, without taps and fill)
     - 46,085 / 21,750 / 206,090
     - 45,907 / 21,635 / 205,263
   * - partition setup at SS / hold at FF
     - +6.4 ps / +3.3 ps
     - +7.3 ps / +3.6 ps
   * - top setup at SS / hold at FF
     - +7.9 ps / +7.0 ps
     - +5.8 ps / +3.1 ps (shift; +8.5 ps in func)
   * - flat timing, worst setup at SS / hold at FF
     - +6.4 ps / +5.9 ps
     - +7 ps / +4 ps
   * - port-register skew, partition / top (limit 45.45 ps)
     - 37.2 ps / 41.4 ps
     - 32.8 ps / 45.33 ps
   * - static IR drop, partition / top
     - 0.335% / 1.433%
     - 0.299% / 1.527%
   * - SLVT share, partition / top
     - 9.3% / 5.3%
     - 8.9% / 5.2%
   * - power of the block at TT (workload run)
     - 144.9 mW
     - 144.6 mW

Run time
~~~~~~~~

Run time of the build from an empty folder, with 14 threads:

.. list-table::
   :header-rows: 1

   * - part
     - release 1.0 (clone of 6c6e5e2)
     - release 1.1 (P15, T17)
   * - partition synthesis, floorplan, placement, tree
     - not recorded by stage
     - 2 + 2 + 13 + 8 min
   * - partition global routing
     - not recorded
     - 21 min
   * - partition detailed routing
     - 58 min
     - 78 min
   * - partition final, ECO, swap, GDS
     - not recorded by stage
     - 4 + 5 + 6 + 0 min
   * - partition views, sign-off and flow
     - not recorded
     - 9 min (three at once) and 27 min (one after another)
   * - partition, synthesis to GDS
     - 1 h 37 min
     - 2 h 19 min
   * - top synthesis to global routing
     - not recorded by stage
     - 0 + 3 + 6 + 4 + 7 min
   * - top detailed routing
     - not recorded
     - 53 min
   * - top final, ECO, swap, GDS
     - ECO's routing of every net 38 min
     - 4 + 14 + 5 + 0 min (the ECO routes 4 nets)
   * - top, floorplan to GDS
     - 1 h 29 min
     - 1 h 36 min
   * - sign-off runs, partition and top
     - 18 min and 26 min
     - 19 min and 31 min
   * - own checks
     - 25 min
     - 30 min

The partition's detailed routing ran in a second session after the first was stopped at the session's end, and
shared the machine with one or two single-thread view sessions for most of its 78 minutes, so its time is not
comparable to 1.0's.

State at release 1.1
~~~~~~~~~~~~~~~~~~~~

These items were closed at release 1.1:

* RTL of both levels, the reference model and the self-checking bench (twelve runs, the last of which runs four
  directed tests for the protocol models' counterexamples and the write-mask faults). Coverage and mutants run in
  CI and at sign-off.
* Murphi models of the bank pipeline and of the credit flow and drain (``make model``, outside CI).
* Release 1.1 from an empty build folder: the partition P15 from synthesis to GDS (no overflow, no router marker, no
  slew miss) and the top T17 on P15's views, including the top's ECO, which adds two slew repeaters and routes only
  the 4 nets that it changed. Both swap stages are signed off, the release runs pass, and the hand-off was written
  from them.
* The outline at 54%: the routed partition reads 53.3%, between the floorplan check's routed floor of 53% and its
  maximum of 54%, and ``make check-floorplan-floor-bad`` shows the floor failing a routed partition at 17.2%. The
  die areas meet the outline goals at both levels.
* The bump grids are centred on the die, and ``make signoff`` writes ``signoff/tomah_fc.bumps.toml`` from the built
  die (``flow/tomah_fc/bump_sources.tcl``).
* Stage stamps name each input by its path inside the checkout or the build folder, so a second checkout and build
  folder under other names run no stage under ``make -n signoff`` (record Release 1.1: the partition at 54%,
  section Stamps under another name). Each level's ``stages.txt`` gives every stage's commit, times and threads.
* The route, final, ECO and swap stages save under temporary names and report after their own extraction. A final
  stage stopped during its extraction ran again on the next call, and the route stage's port slack came within 2 ps
  of sign-off's at SS.
* The scan inputs are false paths in the functional and BIST modes at both levels and in flat timing, behind a check
  in the SDC (``constraints/scan_inputs.sdc``) that stops the read unless ``scan_en`` is held at 0 and every scan
  input reaches only SI pins or a partition's scan inputs. ``make check-scan-inputs-bad`` shows it failing on three
  bad cases. ``scan_en`` is free in the top's shift mode, which times it into the spine and every partition.
* The timing views of both levels are written one corner a session, without a driving cell, with each input timed
  from the clock of its delay and a late and an early clock-to-output arc over clock slew and load (record
  Partition timing views for release 1.1).
* Scan chains are stitched again by leaf clock net after the tree (``flow/lib/scan_reorder.tcl``), which halves the
  hold buffers at both levels (record Hold buffers after the clock tree).
* ``make handoff`` writes each level's database, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of
  every mode with a manifest, and ``make handoff-bad`` shows the manifest failing on a missing, empty or unlisted
  file. It ran on release 1.1's signed layouts.

Known limitations of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The top's port registers at SS lie within 45.33 ps of the mean clock arrival, against the limit of 45.45 ps. The
  earliest is the spine's transport register ``u_spine.g_transport[0].u_transport.mbist_command_in[0]``, 39.7 ps
  early. Any change to the top's tree or to the partition's clock latency must be judged against that margin.
* P13's first sign-off failed its port-register skew (41 of 904 registers, worst 46.9 ps against 45.45 ps). The
  layout after the swap stage's second run passes it (37.2 ps), and why the lane registers' arrival moved between
  the two was not read. It did not recur on P14 and P15 (32.8 ps at sign-off).
* The partition's views read hold into the partition 1.1 to 2.8 ps optimistic against flat timing from the scan
  inputs and from ``scan_en`` (measured on release 1.0's layouts, record Partition timing views for release 1.1).
  The cause was not found. Flat timing of both levels passes in every mode.
* The top's views keep the model's single delay on the arcs from an input to an output (``hresetn`` to
  ``ahb_hreadyout``, ``rst_n`` to the edge ports' ready and valid outputs), with no early arc.
* Sign-off's DRC draws a sample of windows (42 of 210 on the partition, 205 of 1,023 on the top), so the rest of
  each die was not checked by the deck.
* The bench cannot show three of the models' counterexamples at the ports (a scan wait cleared on the first low
  flag, the count tested as soon as the stop is raised, an idle flag without the bit-set buffers), because other
  waits cover them. BIST misses a write-mask bit of the upper half stuck at 1 (the ``mbist_mask`` run expects that
  miss). The four directed runs are one bench run, ``+test=directed``. Its watchdog can only lengthen a part's
  deadline, not shorten it, and the bench exits 0 on a failure (sign-off judges its printed verdict). The reset runs
  place a reset in every fourth cycle in the middle of a long command, not in each cycle. Surviving mutants: the
  top's #4, #20 and #105 and the partition's #15, each without an effect at the ports.
* The floorplan check reads routed wires by their centre lines only, so a via in the keep-out or above the layer
  limit passes.
* The top's global routing stops with GRT-0183 where a net's pins lie within the width of the monitor's keep-out.
  The flow works round it with a repeater in a side channel for each such net (23 on T17), and the router's limit
  itself is not mended.
* ``make signoff`` writes the partition's three flow views one after another (27 min in the release build), where
  the sign-off views run three at a time.
* Every timing figure rests on the register files' typical-only views and is an estimate.

Release 1.0
-----------

Release 1.0 is commit cdb387a, on which its layouts were built and signed; commits up to 6c6e5e2 add only its
records and documents. It contains the RTL of both levels with the bench, reference model and protocol models, the
constraints of every mode, the flow scripts that build each level from synthesis to GDS, the sign-off configurations
and the project's own checks, and the documents. ``make handoff`` builds the integration views from the signed
layouts; they are not committed.

* Built and signed: ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` at commit cdb387a, on the layouts of runs P13
  (partition) and T15 (top), gave SIGNOFF PASS at both levels and passed every own check. The flow stages were
  reused from the kept build folder by the content of their inputs.
* Release bars: ``signoff run --release`` at both levels, on a clean clone of commit 4127d3c (cdb387a with the new
  record), gave SIGNOFF PASS with nothing open and every figure within the record: ``fc_partition`` 29 passed,
  ``tomah_fc`` 30 passed (record Closing runs P13 and T14, section Release runs).
* Hand-off: ``make handoff`` in the clean clone of cdb387a wrote the 25 files of both levels and the monitor, each
  with its checksum, into ``build/handoff/manifest.csv``.
* Later commits up to 6c6e5e2 change only records and documents: the RTL, constraints, flow, sign-off
  configurations and checks there equal those of cdb387a.
* From an empty build folder: ``make signoff THREADS=14`` in a clean clone of 6c6e5e2 built both levels and signed
  them off again with the same figures in 4 h 36 min.
* To build release 1.0, check it out beside the project's locked limits and run the sign-off from an empty build
  folder, as described in Building a release.
* Known limitations: the ones that a user of the block meets are the partition views' optimistic output hold and
  missing ``scan_en`` arc (time across both levels flat), sign-off's DRC on a sample of windows, the undetected upper-half
  write-mask bit stuck at 1, and the estimates that rest on the register files' typical-only views.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit d86f0df (its files are unchanged since commit 0269c00). From there on every RTL change
needs a reason from a report, a review or a failing test, named in its commit. Commit 2332b0d removes the 112 bank
register bits of each partition that drive nothing, found by reading the routed netlist, because every cell must
serve the function. The bench, coverage and mutants pass on it, and a Yosys equivalence run of the old RTL against
the new proved every compared point. Release 1.2's BIST march is the next such change, for the write-mask fault
that the march missed.

The outlines below are the ones that 54% partition utilization gives with the clock tree and hold repair in. They
come from run P9, whose partition held 10,273 um2 of cells, taps and macros (61.1% of its 117.5 x 143.1 um core).
The core keeps the 143.1 um height of a column of four banks, the width rounds up to the 0.432 um grid, the die adds
1.08 um all round, and the top adds the 59.94 um spine between the partition pairs.

.. list-table::
   :header-rows: 1

   * - level
     - die width (um)
     - die height (um)
     - die area (um2)
     - from
   * - ``fc_partition``
     - 135.216
     - 145.26
     - 19,641.5
     - run P9
   * - ``tomah_fc``
     - 330.372
     - 300.78
     - 99,369.3
     - run P9, with the top's floorplan rules

The freeze ran on the earlier outline (119.664 x 145.26 um partition, 299.27 x 300.78 um top), which run P5 sized
for 54% before the tree. Runs P12 to P13 and T11 to T15 take the outline above. Release 1.1 replaces it with a
130.032 x 145.26 um partition and a 320.004 x 300.78 um top, sized from P13's routed area.

Cell count
----------

The specification plans about 125,000 placed cells: 27,000 for each partition and 17,000 for the spine. The cells
below are the flow's stage reports, which leave out taps and fill. The first three rows are release 1.0's.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized
     - placed
     - after the tree
     - after global routing
     - plan
   * - ``fc_partition`` (P13)
     - 38,655
     - 40,329
     - 45,711
     - 46,085
     - 27,000
   * - ``tomah_fc`` (T14, on P13's final views)
     - 14,392
     - 15,885
     - 21,248
     - 21,749
     - 17,000
   * - cluster (four partitions and the top)
     - 169,012
     - 177,201
     - 204,092
     - 206,089
     - 125,000
   * - ``fc_partition`` (P15, release 1.1)
     - 38,655
     - 40,154
     - 45,658
     - 45,907
     - 27,000
   * - ``tomah_fc`` (T17, release 1.1)
     - 14,392
     - 15,843
     - 20,853
     - 21,633
     - 17,000
   * - cluster, release 1.1
     - 169,012
     - 176,459
     - 203,485
     - 205,261
     - 125,000

Two causes make up the difference. The partition maps to 38,655 cells before any physical step: 8,086 flops, each
an ``SDFHx1`` scan flop, with their clock gates, and result adders mapped for delay over all three flavours, where
the estimate of 27,000 counted about 4,400 um2 of logic in fewer, larger cells. The physical steps then added about
7,400 cells to each partition: port and repair buffers at placement, and at the tree stage the tree (1,901 buffers
and dummy loads in P12) and hold buffers (3,644 in the trial of the reorder on P12's tree). Before the scan chains
were stitched again by leaf clock net, hold repair added 8,024 to each partition and 6,169 to the top, so P12 and
T12 held 228,755 cells (record Hold buffers after the clock tree). The corrected plan is therefore about 46,000
cells a partition and 22,000 for the top, 206,000 in all.

The top's count after the tree rose from 20,183 on the trial T13 to 21,248 on T14, whose views come from P13's
routed layout rather than its global routes. The routed cells equal the global-routing counts, since detailed
routing and the swaps add none. T15's ECO adds one repeater to T14's layout, so the signed top of release 1.0 holds
21,750 cells and the cluster 206,090. The 112 bank register bits that drove nothing are gone from P13 (355 cells a
partition). In release 1.1 the top's ECO adds two slew repeaters to T17's routed layout, so the signed top holds
21,635 cells and the cluster 205,263. The partition's swap stage adds none.
