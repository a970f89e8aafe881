Release 1.1: the partition at 54%
==================================

Release 1.0's routed partition (run P13) used 51.4% of its 133.056 x 143.1 um core: 9,787 um2 of cells, taps and
macros in 19,040 um2. Its outline had been sized from run P9, before the scan chains were stitched again by leaf
clock net, which halved the hold buffers. Release 1.1 sizes the partition again from P13's routed area and carries
the narrower partition to the top. The RTL, the bench, the constraints' budgets and every limit but the two outline
goals are unchanged.

Outline
-------

The core keeps its height of 143.1 um. Its width is the routed area at 53.5%, the middle of the band from 53% to 54%
that the floorplan check holds the routed partition to, rounded up to the 0.432 um grid::

    floorplan: core 127.872 x 143.100 um (9787 um2 routed at 53.5%), die 18888 um2, 2949 um2 of macros
    floorplan: bank channel 40.608 um
    floorplan: east region 62.184 um wide, from the frontier macros to the core's east edge

This leaves about 90 um2 either way for repair that differs from P13's. The west bank column, the centre bank column
and the frontier and queue column keep their places. The bank channel, which holds the bank result adders, is set to
40.608 um rather than derived from the cell area. P13's floorplan had derived 40.176 um, so the channel is one grid
step wider than in 1.0 and only the east region narrows, from 67.8 to 62.184 um between the frontier macros and the
core edge.

.. list-table:: Outline
   :header-rows: 1

   * - level
     - release 1.0 die (um)
     - release 1.1 die (um)
     - area 1.0 (um2)
     - area 1.1 (um2)
     - goal (um2)
   * - ``fc_partition``
     - 135.216 x 145.26
     - 130.032 x 145.26
     - 19,641.5
     - 18,888.4
     - 19,000
   * - ``tomah_fc``
     - 330.372 x 300.78
     - 320.004 x 300.78
     - 99,369.3
     - 96,250.8
     - 96,600

Partition placement and global routing against P13
---------------------------------------------------

Run P14 is the partition at the new outline, from synthesis, with 8 threads up to global routing and 10 for detailed
routing (commits 0e1673e and 18eb7f2, which differ only in records and a reading script). Its figures are the
stages' own reports and ``scripts/partition_regions.tcl`` on the saved databases, which gives each column's cell
density, its worst setup slack at SS and its global-route usage. Usage there counts the tracks that the power grid
and the layer adjustment hold as well as the wires, so it compares the two runs rather than the layers.

.. list-table:: Stage reports
   :header-rows: 1

   * - figure
     - P13 place
     - P14 place
     - P13 tree
     - P14 tree
     - P13 global route
     - P14 global route
   * - cells
     - 40,329
     - 40,154
     - 45,711
     - 45,658
     - 46,085
     - 45,907
   * - cell area (um2)
     - 6,071
     - 6,058
     - 6,697
     - 6,691
     - 6,741
     - 6,718
   * - utilization
     - 47.8%
     - 49.7%
     - 51.1%
     - 53.1%
     - 51.4%
     - 53.3%
   * - setup SS, WNS / TNS (ps)
     - +1.8 / 0
     - +0.2 / 0
     - -24.1 / -494
     - -16.7 / -316
     - -46.8 / -1,311
     - -45.9 / -838
   * - hold SS / FF (ps)
     - +11.8 / -6.3
     - +11.8 / -6.2
     - +7.6 / -20.1
     - +8.3 / -3.2
     - +16.8 / +9.8
     - +26.7 / +6.4
   * - global-route overflow
     -
     -
     -
     -
     - 0
     - 0

.. list-table:: Columns at global routing (setup at SS)
   :header-rows: 1

   * - column
     - P13 width (um)
     - P14 width (um)
     - P13 density
     - P14 density
     - P13 worst setup (ps), failing
     - P14 worst setup (ps), failing
     - P13 usage M2 / M3 / M4
     - P14 usage M2 / M3 / M4
   * - bank channel
     - 40.176
     - 40.608
     - 49.2%
     - 50.4%
     - -46.8, 59
     - -21.9, 41
     - 66.0 / 63.5 / 43.0%
     - 68.4 / 68.2 / 44.8%
   * - frontier and queue column
     - 8.360
     - 8.360
     - 19.2%
     - 18.2%
     - -32.7, 14
     - -45.9, 10
     - 84.3 / 82.4 / 75.0%
     - 84.2 / 85.3 / 75.0%
   * - east region
     - 67.800
     - 62.184
     - 38.6%
     - 40.9%
     - -35.2, 8
     - -32.9, 8
     - 62.4 / 52.3 / 41.7%
     - 63.6 / 54.5 / 41.6%

The bank endpoints (``g_bank*``) read -46.8 ps with 79 failing in P13 and -45.9 ps with 57 failing in P14; the worst
of them lies in the frontier column in P14. The east region's density rose from 38.6 to 40.9% and its M2 and M3
usage by about 1 and 2 points, with no overflow anywhere. At placement the bank channel read +1.8 ps in P13 and
+0.2 ps in P14, and the east region +6.1 and +5.5 ps. The narrower outline thus costs nothing that routing shows,
and P14 went on to detailed routing.

Stamps under another name
-------------------------

Each stamp now names an input by its path inside the checkout, or inside the build folder (``build/...``) for a
built file, and the views' stamps name their source stage. The stamp recipes start with ``+``, so ``make -n`` runs
them and shows which stages would run. A second checkout of commit 1e6ea8e under another name, whose ``build`` is a
link to a folder under another name holding hard links of P14's files up to global routing, printed the stamp
commands and no stage under ``make -n fc_partition-groute``, and no stamp changed::

    git worktree add --detach /var/cache/tomah-fc/demo/checkout-other 1e6ea8e
    cd /var/cache/tomah-fc/demo/checkout-other && ln -s ../build-other build
    make -n fc_partition-groute        # stamp commands only, no "flow:" line

The same build files under a third name (``b11ci``), read from the main checkout with an absolute ``FLOW_BUILD``,
reran none of the partition's stages either, when the top was placed on views of P14's placement.

A stage stopped during its extraction
-------------------------------------

The final stage of P14 was started with ``make fc_partition-final`` and stopped (its process group ended) three
seconds after the log showed the extraction starting::

    extraction started: [INFO RCX-0431] Defined process_corner X with ext_model_index 0
    -rw-r--r-- 1 root root       65 07:43:47 final.hash
    -rw-r--r-- 1 root root 66213268 07:45:39 final.partial.def
    -rw-r--r-- 1 root root 95143042 07:45:37 final.partial.odb
    -rw-r--r-- 1 root root 10497582 07:45:39 final.partial.v

The stage had written its database under the temporary name and no extraction yet, and ``final.odb`` did not
exist, so ``make -n fc_partition-final`` listed the stage again (``flow: fc_partition final``). The next call ran
the stage from the start and its report session then gave the files their names::

    stage: final published
    -rw-r--r-- 1 root root 95143042 07:47:41 final.odb
    -rw-r--r-- 1 root root 86153107 07:48:10 final.spef

The ECO stage's stamp lists ``final.spef``, which it reads before its constraints, and the swap stage's stamp
lists the ECO's extraction.

Port slack after the extraction
-------------------------------

The route stage's report session reads the constraints after the stage's extraction, so the port budgets count
from the register that the extracted clock arrivals give. On P14's route stage the flow read, and sign-off's
timing run on the same layout (``signoff run signoff/fc_partition.toml -D stage=route --only timing``), whose
netlist and extraction ``scripts/port_slack.tcl`` read with the flow's and the functional mode's constraints (both
give the same figures), read:

.. list-table:: Worst port slack on P14's route stage (ps)
   :header-rows: 1

   * - corner
     - reading
     - in, setup
     - in, hold
     - out, setup
     - out, hold
   * - SS
     - route stage
     - 9.7
     - 30.6
     - 45.3
     - 87.5
   * - SS
     - sign-off's netlist and extraction
     - 7.9
     - 29.0
     - 47.0
     - 89.0
   * - FF
     - route stage
     - 163.7
     - 6.9
     - 155.5
     - 40.6
   * - FF
     - sign-off's netlist and extraction
     - 156.8
     - 8.5
     - 153.4
     - 40.7

The two agree within 2 ps at SS, where 1.0's route stage chose a reference register 24.7 ps later than
sign-off's. The 7 ps at FF on input setup is far from a limit and was not traced. Sign-off's timing run on the route
stage read setup -40.4 ps at SS (29 endpoints, -442 ps in all), which equals the stage's own report, and passed its
clock checks, port-register skew included (34 ps at SS against 45.45 ps, 0 of 904 registers over), so P13's
first port-skew miss did not recur there.

The top on the narrower partition (run T16)
-------------------------------------------

The top's die is two partition widths and the 59.94 um spine across, 320.004 x 300.78 um, and the floorplan
check passed it at placement with every item, the channels at 10.248 um and 665 north pins over 57.94 um of
spine. T16 places the top on views of P14's final layout.

Its global routing stopped twice, on views of P14's global routing and then on those of its final layout, inside
the first repair, with the router unable to route a net again::

    [ERROR GRT-0183] Net _04688_: heap underflow during 3D maze routing.

Both nets were the scan hop into ``u_spine.crossbar_data[114]`` (SI at x 154.7, y 224.1 um), from a flop south of
the monitor's keep-out (x 163.1, y 75.9 um). Their pins lie within the keep-out's width (x 145.0 to 175.0 um) on
both sides of it, so the net must leave its own bounding box by 10 um to pass the keep-out. The router's first,
complete pass routed it, but its incremental maze, which repair calls for every net that it touches, searches
only a few gcells (0.57 um each) beyond the pins and finds no way round. 27 nets of T16's tree stage have that
shape, and 31 had it in T14, where repair touched none of them. Two trials on T16's tree stage in scratch sessions
showed the cause:

- Routing again after the stop (``global_route -start_incremental`` and ``-end_incremental``) left the net open,
  and the next repair stopped with RSZ-0074 (a route that reaches 1 of 2 pins).
- Repair on placement parasitics instead of the global routes passed repair but crashed the tool in timing repair.

The fix gives each signal net that crosses the keep-out within its width a BUFx4 repeater in the nearer side
channel, 2 um from the keep-out at its mid-height, before the first global route (``flow/tomah_fc/route.tcl``).
Each half then reaches past the keep-out's edge. 23 nets received one, and global routing passed with no
overflow:

.. list-table:: Top at global routing (setup at SS, hold at FF)
   :header-rows: 1

   * - figure
     - T14 (330.372 um die)
     - T16 (320.004 um die)
   * - cells
     - 21,749
     - 21,633
   * - cell area (um2)
     - 3,371
     - 3,319
   * - setup WNS (ps)
     - +4.1
     - +21.6
   * - hold WNS at SS / FF (ps)
     - +30.7 / +13.3
     - +29.8 / +13.8
   * - overflow
     - 0
     - 0

T16's global routing above ran in a scratch checkout with the repeater step, 5 threads, and its database was
carried into the build folder under the stamp of commit 96c7f3a, whose step differs from the scratch one only in
its comment.

P14's sign-off
--------------

P14's ECO stage found nothing to change (no port without a buffer, no pin over its slew limit) and routed
nothing. Its swap stage took setup at SS from -40.4 to +7.3 ps by flavour swaps on the routed wires. Sign-off of
the swap stage (``make signoff-partition THREADS=4``, commit c511c1a) passed every check but the record, whose
outline and wire length are release 1.0's::

    PASS  slack        54 of 54 items passed, 1566 s
    PASS  goals        1 of 1 items passed, 0 s
    FAIL  record       13 of 16 items passed, 0 s
            fail core_area_um2: 18298, recorded as 19040 (within 381)
            fail die_area_um2: 18888, recorded as 19642 (within 393)
            fail wire_length_um: 3.3288e+05, recorded as 3.4004e+05 (within 6.8e+03)
    SIGNOFF FAIL fc_partition (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Partition at sign-off
   :header-rows: 1

   * - figure
     - P13 (release 1.0)
     - P14
   * - die area (um2)
     - 19,641.5
     - 18,888.4
   * - utilization
     - 51.4%
     - 53.3%
   * - placed cells
     - 46,085
     - 45,907
   * - setup at SS (ps)
     - +6.4
     - +7.3
   * - hold at FF (ps)
     - +3.3
     - +3.6
   * - port-register skew at SS (ps)
     - 37.2
     - 32.8
   * - clock-pin slew at TT (ps)
     - 33.1
     - 32.9
   * - static IR drop
     - 0.335%
     - 0.299%
   * - wire length (um)
     - 340,040
     - 332,883

The record is written anew by the closing ``make signoff SIGNOFF_ARGS=--record``.

The ECO's incremental route
---------------------------

The ECO stage now takes the tree's non-default rule off every net that keeps its wires before its detailed route,
as the probe in the record Incremental routing in the ECO stage suggested, and routes only the nets that its changes
touched. On T16's final layout two pins were over the slew limit, and the stage put a repeater halfway along each of
their nets::

    eco: net net625: 1 pins over their slew limit, repeater at (182.8, 72.6) um, driver at (177.0, 0.9), pins at (188.6, 144.3)
    eco: net _01398_: 1 pins over their slew limit, repeater at (187.4, 111.0) um, driver at (187.2, 162.9), pins at (187.5, 59.0)
    eco: 4 nets to route again
    eco: 197 nets that keep their wires lose the tree's non-default rule
    [INFO DRT-0199]   Number of violations = 26.
    [INFO DRT-0199]   Number of violations = 0.
    eco: 0 router violations

.. list-table:: ECO routing of the top
   :header-rows: 1

   * - run
     - change
     - nets routed
     - markers after the first pass
     - markers at the end
     - detailed routing
   * - T15 (release 1.0)
     - one repeater
     - every net (the incremental route had stopped at 569 markers and DRT-1231)
     - not recorded
     - 0
     - 58 min of the stage, 8 threads
   * - release 1.0 from an empty folder
     - one repeater
     - every net
     - not recorded
     - 0
     - 38 min, 14 threads
   * - T16
     - two repeaters
     - 4
     - 26
     - 0
     - 12 min 25 s, 10 threads

The router's first pass still reads the whole die (6 min 10 s), so an ECO costs about 12 minutes however small.
The whole stage, with its report session, took 19 minutes.

T16's swap stage and sign-off
-----------------------------

T16's swap stage took setup at SS from -3.4 to +6.2 ps and hold at FF from -3.8 to +1.8 ps in the flow's own
mode (46 cells one flavour slower for hold, 2 clock cells for skew), with every wire kept. Sign-off of the top on
that layout, with P14's signed views (``signoff run signoff/tomah_fc.toml -j 8``, commit 0deb27e), read:

.. list-table:: Top at sign-off, worst slack from the run's figures (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - func
     - +5.8
     - +29.8
     - +148.5
     - +8.5
   * - bist
     - +5.8
     - +29.8
     - +148.5
     - +8.5
   * - shift
     - +478.1
     - +28.7
     - +695.4
     - +3.1

The shift mode now times ``scan_en`` into the spine and the partitions (4,835 more endpoints than in 1.0). The
port-register skew at SS reads 45.33 ps against 45.45 ps in the functional mode, from
``u_spine.g_transport[0].u_transport.mbist_command_in[0]`` clocked 39.7 ps before the mean, with 0.12 ps to spare
(41.35 ps in T15). The whole run::

    PASS  drc          3 of 3 items passed, 3609 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail fc_partition: build/signoff/fc_partition/report.json says FAIL
    PASS  goals        3 of 3 items passed, 0 s
    FAIL  record       13 of 17 items passed, 0 s
            fail core_area_um2: 96251, recorded as 99369 (within 1.99e+03)
            fail die_area_um2: 96251, recorded as 99369 (within 1.99e+03)
            fail excepted_endpoints: 1472, recorded as 962 (within 0.02)
            fail timed_endpoints: 36388, recorded as 31553 (within 631)
    SIGNOFF FAIL tomah_fc (not signed off): 27 passed; failed: crossings, levels, record; not applicable: frozen, antenna, rebuilt, faults

Every other check passed, IR drop at 1.527% on the new bumps (1.433% in T15) and DRC among them. The levels check
follows the partition's record miss, and the record holds 1.0's outline and endpoint counts.
The crossings check failed in the shift mode only, on 151 reset paths (``rst_n`` and ``hresetn`` to their domains'
reset flops) that ``scan_en`` at 1 had deselected before. With ``test_mode`` at 1 the synchronizers are bypassed and
the pattern controls both resets, so the configuration lists them under the scheme ``other`` for the shift mode,
and ``--only crossings`` then passed (15 of 15 items).

Own checks on P14 and T16
-------------------------

``make signoff-checks`` on the swap stages of P14 and T16 and their sign-off runs passed every step::

    PASS  partition:utilization  53.3% of 18298 um2 (routed, 53% to 54%)
    14 passed, 0 failed                  (floorplan, scan and layers)
    PASS build/fc_partition/swap.v: SLVT 4074 LVT 12916 RVT 28917 of 45907 cells, 8.9% SLVT (limit 28.0%)
    PASS build/tomah_fc/swap.v: SLVT 1118 LVT 7758 RVT 12759 of 21635 cells, 5.2% SLVT (limit 28.0%)
    3 passed, 0 failed                   (four-state reset)
    256 passed, 0 failed                 (update latency, 8 cycles)
    61 passed, 0 failed                  (scan shift through every chain of the routed netlists)
    PASS func SS: setup WNS 0.007 TNS 0.000, hold WNS 0.023 TNS 0.000 (ns)
    PASS func FF: setup WNS 0.156 TNS 0.000, hold WNS 0.004 TNS 0.000 (ns)
    PASS shift SS: setup WNS 0.478 TNS 0.000, hold WNS 0.023 TNS 0.000 (ns)
    PASS shift FF: setup WNS 0.695 TNS 0.000, hold WNS 0.004 TNS 0.000 (ns)
    6 passed, 0 failed                   (flat timing of both levels)

Flat timing now times ``scan_en`` in the shift mode as the top's sign-off does.

The top's views for the hand-off
--------------------------------

``make handoff`` writes the top's Liberty views with the partition's script, ``flow/lib/views.tcl``. The 1.1 version
of that script took ``clk`` as the only clock and stopped where an output is reached from an input. A typical view
of T16's swap stage, written in a scratch folder with the script of commit 34e90c0, stopped there::

    Error: views.tcl, 169 views: ahb_hreadyout is reached from an input, which the model has no arc for

The top has two clocks, and ``hresetn`` reaches ``ahb_hreadyout`` through the AND gate that holds it low in reset,
as ``rst_n`` reaches the edge ports' ready and valid outputs. The release build would therefore have failed at its
hand-off. Commit 03dd2b6 times each input from the clock of its delay in the SDC, measures the early
clock-to-output arrival only on paths launched by a clock edge, keeps each output's own clock and load index, and
leaves an arc from an input as the model writes it, with its late delay only. Checked on the development layouts::

    fc_partition fast view, P14's swap stage    byte-identical to the view of commit 34e90c0 (run twice)
    tomah_fc typical view, T16's swap stage     views: 1984 constraint tables over input slew, 514 data inputs
                                                views: 333 outputs with late and early arcs over clock slew and load

The view reads without a warning in OpenSTA, ``ahb_*`` outputs and ``scan_out[60]`` name ``hclk``, and
``ahb_hreadyout`` keeps its combinational arc from ``hresetn``. The slow and fast views of the top were not written
before the release build.

The closing build
-----------------

One ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` was started from an empty build folder at commit 34e90c0, in
a clone beside the locked limits. The partition's detailed routing was stopped once by the end of a session, with
no database published, and the same call in the same clone and build folder ran it again from the start. While
it ran, the hand-off's views script was found to stop on the top (section The top's views for the hand-off), and
the clone was moved to commit 03dd2b6, which changes only ``flow/lib/views.tcl``. No stage before the partition's
views reads that file, so the partition's stages from synthesis to detailed routing stand at 34e90c0 and every
later stage ran at 03dd2b6. These are the partition's runs P15 and the top's T17. Each level's ``stages.txt``::

    synth      2026-12-26T10:46Z  2026-12-26T10:47Z     2 min   1 threads  commit 34e90c0 (clean)
    floorplan  2026-12-26T10:47Z  2026-12-26T10:49Z     2 min  14 threads  commit 34e90c0 (clean)
    place      2026-12-26T10:49Z  2026-12-26T11:02Z    13 min  14 threads  commit 34e90c0 (clean)
    cts        2026-12-26T11:02Z  2026-12-26T11:10Z     8 min  14 threads  commit 34e90c0 (clean)
    groute     2026-12-26T11:10Z  2026-12-26T11:31Z    21 min  14 threads  commit 34e90c0 (clean)
    route      2026-12-26T13:01Z  2026-12-26T14:19Z    78 min  14 threads  commit 34e90c0 (clean; 03dd2b6 clean at the end)
    final      2026-12-26T14:19Z  2026-12-26T14:23Z     4 min  14 threads  commit 03dd2b6 (clean)
    eco        2026-12-26T14:23Z  2026-12-26T14:28Z     5 min  14 threads  commit 03dd2b6 (clean)
    swap       2026-12-26T14:28Z  2026-12-26T14:34Z     6 min  14 threads  commit 03dd2b6 (clean)
    gds        2026-12-26T14:34Z  2026-12-26T14:34Z     0 min   1 threads  commit 03dd2b6 (clean)
    views_signoff_lef 2026-12-26T14:34Z  2026-12-26T14:34Z     0 min   1 threads  commit 03dd2b6 (clean)
    views_signoff_typical 2026-12-26T14:34Z  2026-12-26T14:43Z     9 min   1 threads  commit 03dd2b6 (clean)
    views_signoff_fast 2026-12-26T14:34Z  2026-12-26T14:43Z     9 min   1 threads  commit 03dd2b6 (clean)
    views_signoff_slow 2026-12-26T14:34Z  2026-12-26T14:43Z     9 min   1 threads  commit 03dd2b6 (clean)
    views_flow_lef 2026-12-26T15:02Z  2026-12-26T15:02Z     0 min   1 threads  commit 03dd2b6 (clean)
    views_flow_slow 2026-12-26T15:02Z  2026-12-26T15:11Z     9 min   1 threads  commit 03dd2b6 (clean)
    views_flow_typical 2026-12-26T15:11Z  2026-12-26T15:21Z     9 min   1 threads  commit 03dd2b6 (clean)
    views_flow_fast 2026-12-26T15:21Z  2026-12-26T15:30Z     9 min   1 threads  commit 03dd2b6 (clean)

    synth      2026-12-26T15:02Z  2026-12-26T15:02Z     0 min   1 threads  commit 03dd2b6 (clean)
    floorplan  2026-12-26T15:30Z  2026-12-26T15:33Z     3 min  14 threads  commit 03dd2b6 (clean)
    place      2026-12-26T15:33Z  2026-12-26T15:39Z     6 min  14 threads  commit 03dd2b6 (clean)
    cts        2026-12-26T15:39Z  2026-12-26T15:43Z     4 min  14 threads  commit 03dd2b6 (clean)
    groute     2026-12-26T15:43Z  2026-12-26T15:50Z     7 min  14 threads  commit 03dd2b6 (clean)
    route      2026-12-26T15:50Z  2026-12-26T16:43Z    53 min  14 threads  commit 03dd2b6 (clean)
    final      2026-12-26T16:43Z  2026-12-26T16:47Z     4 min  14 threads  commit 03dd2b6 (clean)
    eco        2026-12-26T16:47Z  2026-12-26T17:01Z    14 min  14 threads  commit 03dd2b6 (clean)
    swap       2026-12-26T17:01Z  2026-12-26T17:06Z     5 min  14 threads  commit 03dd2b6 (clean)
    gds        2026-12-26T17:06Z  2026-12-26T17:06Z     0 min   1 threads  commit 03dd2b6 (clean)

The partition's DEF and netlist at its swap stage, its views and the top's DEF at its swap stage are byte for byte
those of P14 and T16, which ran stage by stage with 8 to 10 threads, and so are every figure of the two sign-off
reports. The stage reports at detailed routing read -40.4 ps (partition) and -3.4 ps (top) at SS, the swap stages
+7.3 ps and +6.2 ps. The top's ECO added the same two slew repeaters and routed the same 4 nets to 0 markers in
14 min. The call's verdicts::

    SIGNOFF PASS fc_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tomah_fc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  partition:utilization  53.3% of 18298 um2 (routed, 53% to 54%)
    PASS  top:channels  west 10.248 um, east 10.248 um (at most 12.0)
    PASS  top:scan_chains  9 chains, longest 569 flops (at most 700), 4741 scan flops
    14 passed, 0 failed                  (floorplan, scan and layers)
    2 passed, 0 failed                   (SLVT 8.9% and 5.2%)
    3 passed, 0 failed                   (four-state reset)
    256 passed, 0 failed                 (update latency, 8 cycles)
    61 passed, 0 failed                  (scan shift through every chain of the routed netlists)
    PASS func SS: setup WNS 0.007 TNS 0.000, hold WNS 0.023 TNS 0.000 (ns)
    PASS func FF: setup WNS 0.156 TNS 0.000, hold WNS 0.004 TNS 0.000 (ns)
    6 passed, 0 failed                   (flat timing of both levels)
    signoff: every step passed
    real	308m7.092s

The ``real`` time covers this second call only, from the partition's detailed routing on. The stages before it ran
in the first call (45 min), whose detailed routing was stopped after about 80 min.

``record`` is not applicable in a ``--record`` run, which writes the figures to ``runs/signoff.csv`` instead of
comparing them. The new record holds 1.1's outline (18,888.4 and 96,250.8 um2), setup and hold, wire length and the
top's timed and excepted endpoints with ``scan_en`` free in the shift mode (36,388 and 1,472, against 31,553 and
962 in 1.0).

Release runs and hand-off
-------------------------

``signoff run --release`` ran on the release build's layouts in a clean clone beside the locked limits, with the
build folder linked: at commit ebd2dcb (the partition's new record) for the partition with 4 jobs, beside the top's
flow, and at commit df18006 (both new records) for the top with 8 jobs, beside the own checks and the hand-off.
Both commits change only records and documents after 03dd2b6::

    SIGNOFF PASS fc_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    real	48m53.731s
    SIGNOFF PASS tomah_fc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    real	46m49.254s

``make -j 5 handoff THREADS=14`` then ran in the build's clone, clean at commit 03dd2b6, and took 17 min. It ran no
flow stage, wrote the top's three Liberty views with the views script of 03dd2b6 and the constraints of both
levels, and ended::

    views: 1984 constraint tables over input slew, 514 data inputs
    views: 333 outputs with late and early arcs over clock slew and load
    handoff: manifest of 25 files in build/handoff/manifest.csv

Every row of the manifest names commit 03dd2b6 and no local change. The top's views were read back by OpenSTA only
in the scratch test of T16's typical view; no other tool has read them.

Stamps of the whole build under another name
--------------------------------------------

After the release build, a second clone of commit 03dd2b6 under another name (``/work/fc-other``) was given a
build folder under another name that holds hard links of every file of the release build's folder, and
``make -n signoff THREADS=14 SIGNOFF_ARGS=--record`` ran there in 18 s. It printed the 52 stamp checks of both
levels' stages and views and no stage command: no ``stage_record.sh begin``, no synthesis, no OpenROAD stage or
view session and no GDS stream. What it would run is the two sign-off runs, the own checks and the bump generator,
which runs on every call and rewrites the sign-off bump file only when the die has changed. Both folders were
removed afterwards.
