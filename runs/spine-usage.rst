Routing usage of the spine in release 1.0
=========================================

The spine of ``tomah_fc`` is 59.94 um wide between the four partitions. The die monitor's keep-out (30 x 30 um,
clear on M1 to M7) sits in the middle of the spine, with its north edge level with the south partitions. Its west
and east sides each leave a side channel 14.97 um wide, from the keep-out to the partition edge. Over the
keep-out's height (y 115.26 to 145.26 um), every signal between the north and the south end of the spine must
pass through one of these two channels. This record gives the routing usage that release 1.0's top (run T15,
built at commit cdb387a) shows in the spine and its channels. The figures are input for a later outline. They
change nothing in release 1.1.

What was read
-------------

``scripts/spine_usage.tcl`` prints every figure below and the picture. Run it in one OpenROAD session from the
checkout, with ``FLOW_BUILD`` naming the build folder (3 threads, 55 s, 1.2 GB)::

    FLOW_BUILD=<build folder> SPINE_USAGE_PICTURE=runs/spine-usage.png openroad -no_init -exit scripts/spine_usage.tcl

It reads three things:

- ``groute.odb`` of the top. This is the database after the last global route of the stage, with its guides and
  the router's gcell grid (0.57 um gcells). Each gcell holds the layer's raw track count and a usage that includes
  the tracks taken by the power grid and by the 0.25 layer adjustment of ``flow/tomah_fc/route.tcl``.
- ``route.odb`` of the top, for the detailed-routed wires. These are the route stage's wires. The ECO stage after
  it adds one slew repeater, on ``net8463``, a scan net through the west channel.
- ``logs/groute.log``, for the total that the stage itself printed.

To split a gcell's usage into wires and reservation, the script routes its own copy of the database again with
every signal net removed. It does this twice, without and with the adjustment, and never writes the copy. The
route without the adjustment gives the tracks that the power grid takes. This includes the M3 and M4 tracks under
the M2 to M5 via stacks at each M5 strap pair. The route with the adjustment gives everything that the router
holds back. Demand is the stage's usage minus this reservation. Over the die it comes to 422,198 against the
stage's own line::

    groute: Total          3053370        423402           13.87%             0 /  0 /  0

The script stops if the two totals differ by more than 1%. A copy of the log with the demand changed to 443,402
stopped it as expected::

    spine_usage: die resource 3092034, demand 422198; stage log 3053370, 443402
    Error: spine_usage.tcl, 487 spine_usage: the demand read from the gcells differs from the stage log by more than 1%

The resource differs by 1.3% because the gcell grid also holds the border gcells. Demand reads 1,204 tracks low
where the route without nets reserves more than the stage's route did. In the spine this happens only on M4, in
249 gcells at the partition edges (285 tracks). The partitions' M4 pins lie there, so the router most likely
reserves them as obstructions once their nets are gone.

Usage by region
---------------

Each figure is demand as a percentage of the tracks left after the power grid and the adjustment, summed over
the region. The figure in parentheses is the gcell at the 99th percentile. North and south of the keep-out mean
the full width of the spine, from the keep-out's edge to the die's edge.

.. list-table::
   :header-rows: 1

   * - region
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - spine, 59.94 x 300.78 um
     - 15.8 (100)
     - 37.9 (100)
     - 6.2 (67)
     - 13.1 (78)
     - 4.1 (67)
     - 10.4 (100)
   * - west side channel, 14.97 x 30 um
     - 11.5 (100)
     - 56.1 (100)
     - 3.6 (29)
     - 20.1 (67)
     - 1.1 (33)
     - 17.3 (67)
   * - east side channel, 14.97 x 30 um
     - 8.7 (50)
     - 64.0 (100)
     - 2.5 (22)
     - 33.3 (67)
     - 0.2 (0)
     - 13.1 (100)
   * - north of the keep-out, 59.94 x 155.52 um
     - 21.4 (100)
     - 46.7 (100)
     - 8.0 (78)
     - 18.4 (89)
     - 5.9 (82)
     - 12.1 (100)
   * - south of the keep-out, 59.94 x 115.26 um
     - 9.4 (100)
     - 23.3 (92)
     - 4.2 (33)
     - 4.2 (50)
     - 2.1 (50)
     - 7.5 (83)

M3 carries the spine. The horizontal layers stay below 22% in every region. The hot areas are the crossbar, north of
the keep-out (M2 and M3 around y 220 to 240 um), and the strips along the partition edges (see the picture).
Global routing reported no overflow, so a full gcell is at 100% of what the flow leaves and never above it. In the
side channels, most full M3 gcells lie in a strip 1 to 4.5 um from the partition edge, where the pin bands and
the transport registers fixed against them are. The column 3.0 um from the west partition is full in 25 of the
channel's 53 rows. Narrowing a channel does not relieve that strip, because its load is set by the pin band.

Cells take 3,371 um2 of the spine's 16,291 um2 of rows (21%). The west channel holds 70.5 um2 and the east
channel 40.4 um2, each on 384 um2 of rows. Cell area does not limit the spine's width.

Side channels
-------------

The table gives the vertical tracks across each channel, as a mean over the rows of the keep-out's height. It also
gives the demand at the fullest row and the detailed-routed wires at the fullest of the cut lines, which are
0.5 um apart. The fullest row in both channels is at y 142.8 um, just below the keep-out's north edge. There, the
south partitions' lane pins meet the crossbar buses that turn down into the channel.

.. list-table::
   :header-rows: 1

   * - channel, layer
     - raw tracks
     - power grid
     - adjustment
     - left
     - demand, fullest row
     - demand, mean
     - routed wires
     - left per um
     - width needed (um)
   * - west, M3
     - 411
     - 16
     - 102
     - 293
     - 192
     - 164.4
     - 202
     - 19.96
     - 9.91
   * - west, M5
     - 308
     - 17
     - 76
     - 215
     - 58
     - 43.2
     - 58
     - 14.77
     - 4.33
   * - west, M7
     - 232
     - 32
     - 64
     - 136
     - 27
     - 23.6
     - 24
     - 9.28
     - 3.22
   * - west, M3 to M7 together
     - 951
     - 65
     - 242
     - 644
     - 269
     -
     -
     - 44.01
     - 6.44
   * - east, M3
     - 411
     - 15
     - 101
     - 295
     - 210
     - 189.0
     - 211
     - 20.03
     - 10.72
   * - east, M5
     - 308
     - 15
     - 76
     - 217
     - 81
     - 72.3
     - 81
     - 14.84
     - 5.80
   * - east, M7
     - 231
     - 22
     - 67
     - 142
     - 25
     - 18.6
     - 23
     - 9.65
     - 2.84
   * - east, M3 to M7 together
     - 950
     - 52
     - 244
     - 654
     - 304
     -
     -
     - 44.52
     - 7.10

The width needed is the channel width at which the fullest row would exactly fill the tracks that the flow
leaves. It is computed at the tracks per micron of the channel's inner columns, plus the tracks that the two edge
gcells lose. Per micron, the flow leaves about 20 M3, 14.8 M5 and 9.5 M7 tracks. The 0.25 adjustment takes 25% of
M3 and M5 but a third of M7, because the router rounds each gcell's 8 or 9 M7 tracks down to 6. In the channels,
the power grid takes 4 to 6% of M3 and M5 and 10 to 14% of M7. With each layer kept as routed, the channels need 9.9 um
(west) and 10.7 um (east), and M3 sets the width. If the router spreads the crossings over M3, M5 and M7, they
need 6.4 um and 7.1 um.

For comparison, the same reading across the full spine width gives these fullest rows. North of the keep-out, M3
peaks at the crossbar (y 233.4 um) with 807 of 1,188 tracks, which would fit in 40.8 um. M5 and M7 peak at the
edge-pin row (y 299.5 um). South of the keep-out, M3 peaks at y 58.4 um with 382 tracks, which would fit in
19.4 um.

Buses past the keep-out
-----------------------

A net passes the keep-out if its vertical wires in a channel span the whole keep-out height. Each net is named by
the bus that it joins. The script follows the net through buffers and inverters to its pins and ports. A net whose
loads are all scan inputs, scan enables or scan ports counts as scan. Any other net goes to the first group whose
pattern its ends match, and an unnamed net is traced up to three gates further. No net is left unnamed. Each cell
gives global routes / routed wires.

.. list-table::
   :header-rows: 1

   * - bus (what its ends match)
     - west channel
     - east channel
   * - queue links (``queue``)
     - 33 / 32
     - 55 / 55
   * - AHB and maintenance (``ahb``, ``maint``, register file, sequencer)
     - 16 / 12
     - 53 / 52
   * - crossbar lanes (``lane``, ``crossbar``, ``edge_update``, ``credit``)
     - 16 / 15
     - 32 / 31
   * - scan (scan inputs, enables and ports only)
     - 13 / 13
     - 27 / 25
   * - MBIST (``mbist``, ``fail_south``, ``fail_north``)
     - 12 / 12
     - 14 / 14
   * - status (``idle``, ``iteration``, ``write_done``, in-flight count)
     - 3 / 3
     - 3 / 3
   * - clock (``clk_partitions_south_trunk``, ``clknet_*``)
     - 2 / 2
     - 1 / 1
   * - reset and test mode (``rst_n``, ``reset``, ``test_mode``)
     - 1 / 1
     - 2 / 2
   * - total
     - 96 / 90
     - 187 / 183

No global route or wire crosses the keep-out's height over a partition on M7.

The through nets are only part of a channel's load. At the fullest row, 269 (west) and 304 (east) tracks are in
use, against 90 and 183 routed through nets. The rest join the south partitions' lane pins and the transport
registers inside the channel. Over the keep-out's height, the routed wire in each channel is as follows (um).

.. list-table::
   :header-rows: 1

   * - channel
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - total
     - nets with wire there
   * - west
     - 780
     - 4,966
     - 349
     - 1,274
     - 32
     - 654
     - 8,056
     - 850
   * - east
     - 586
     - 5,678
     - 212
     - 2,181
     - 7
     - 509
     - 9,173
     - 577

.. image:: spine-usage.png
   :alt: Global-route usage of the spine, vertical layers (M3, M5, M7) on the left and horizontal layers (M2, M4, M6) on the right, from cyan for empty through yellow to red for full, with blocked gcells grey

Conclusion
----------

The spine has room to narrow in routing terms, but the room is limited. The side channels are the tight part.
At their fullest row, M3 uses 66% (west) and 71% (east) of what the flow leaves. All three vertical layers
together use 42% and 46%. Each channel could narrow to about 10.7 um with the layers used as they are now, which
gives a spine of about 51.4 um. Going below that relies on the router moving M3 crossings to M5 and M7, down to
about 7.1 um per channel. The M3 strips beside the partition edges are already full in places and would not get
lighter. North of the keep-out, the crossbar's M3 would fit in 40.8 um.

The edge pins set a floor, which is computed here from the floorplan script's rule and was not routed. The script
spreads the 665 north-edge pins evenly and alternates M5 and M7, and it keeps a free track between two pins on one
layer. Every second pin is on M7 and needs two M7 tracks (0.128 um), so the pins need 42.6 um of edge, or 44.6 um
of spine with the 1 um margins. All these figures come from one global route of the present outline. They say
nothing about timing, and a narrower outline needs its own global route before you rely on them.

Not measured
------------

- Timing, IR drop and clock skew of a narrower spine. No outline other than 1.0's was routed.
- The wires of the ECO and swap stages. The detailed figures above are the route stage's.
- M4 demand at the partition edges, which reads up to 285 tracks low (see What was read).
- The bus names come from name patterns on the nets' ends. The lists for each channel were read by eye, not
  checked one net at a time.
- Congestion report files. The stage wrote none to ``reports/``, and its log keeps only the totals.
