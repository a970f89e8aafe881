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
