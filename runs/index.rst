Runs of tomah-fc
================

Each row is one flow run at the stage that it reached. Slack is at the slow corner (SS) with 5% OCV, 27 ps setup
and 8 ps hold uncertainty, and the register files derated by 10% on their typical-only views, so every slack in
this table is an estimate. Before the clock tree, clocks are ideal and hold is not meaningful. Area is the
standard-cell area without macros. Overflow comes from global routing and the DRC count from the detailed router. Slack after detailed routing is
on the flow's own extraction (the report of the stage), before sign-off.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - cells
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - P1
     - fc_partition
     - place
     - 45,062
     - -115.5
     - -34,701
     - (ideal clock)
     - not routed
     - not routed
     - 5,999
     - `Partition placement and the pending-update depth <partition-placement.rst>`_
   * - P2
     - fc_partition
     - place
     - 40,123
     - -24.0
     - -213
     - (ideal clock)
     - not routed
     - not routed
     - 5,369
     - `Partition placement and the pending-update depth <partition-placement.rst>`_
   * - P3
     - fc_partition
     - place
     - 40,075
     - -7.2
     - -14
     - (ideal clock)
     - not routed
     - not routed
     - 5,367
     - `Partition placement and the pending-update depth <partition-placement.rst>`_
   * - P4
     - fc_partition
     - cts (trial)
     - 46,155
     - -12.2
     - -340
     - +18.0 (FF -2.0)
     - not routed
     - not routed
     - 6,034
     - none
   * - P5
     - fc_partition
     - place, resized, scan flops
     - 40,423
     - -4.4
     - -9
     - (ideal clock)
     - not routed
     - not routed
     - 5,992
     - `Top placement and the AHB ready hold <top-placement.rst>`_ (the resize)
   * - P6
     - fc_partition
     - cts, groute (stopped)
     - 50,340
     - -51.2 (-232.4 at groute)
     - -4,276
     - +9.0 (FF -4.4)
     - 0
     - not routed
     - 6,942
     - `Partition clock tree and routing <partition-routing.rst>`_
   * - P7
     - fc_partition
     - place, flow mode
     - 40,870
     - -0.7
     - -1
     - (ideal clock)
     - not routed
     - not routed
     - 6,044
     - `Partition clock tree and routing <partition-routing.rst>`_
   * - P8
     - fc_partition
     - cts
     - 51,703
     - -114.0 (scan_en to clock gates, flow mode only)
     - -160,684
     - +8.0 (FF +1.6)
     - not routed
     - not routed
     - 7,080
     - `Partition clock tree and routing <partition-routing.rst>`_
   * - P9
     - fc_partition
     - groute
     - 53,793
     - -113.0
     - -7,316
     - +14.0 (FF -7.4)
     - 0
     - not routed
     - 7,248
     - `Partition clock tree and routing <partition-routing.rst>`_
   * - P10
     - fc_partition
     - route, final
     - 53,793 (110,215 with fill)
     - -0.6
     - -1
     - -45.2 (FF -30.5)
     - 0
     - 0
     - 7,248
     - `Partition clock tree and routing <partition-routing.rst>`_
   * - T1
     - tomah_fc
     - place
     - 15,010
     - -444.4
     - -444
     - (ideal clock)
     - not routed
     - not routed
     - 2,359
     - `Top placement and the AHB ready hold <top-placement.rst>`_
   * - T2
     - tomah_fc
     - place
     - 14,918
     - -410.7
     - -502
     - (ideal clock)
     - not routed
     - not routed
     - 2,718
     - `Top placement and the AHB ready hold <top-placement.rst>`_
   * - T3
     - tomah_fc
     - place
     - 14,885
     - +68.2
     - 0
     - (ideal clock)
     - not routed
     - not routed
     - 2,715
     - `Top placement and the AHB ready hold <top-placement.rst>`_
   * - T4
     - tomah_fc
     - place, cts (stopped)
     - 14,939
     - +22.0
     - 0
     - RSZ-0060 after 3,909 hold buffers
     - not routed
     - not routed
     - 2,725
     - `Partition clock tree and routing <partition-routing.rst>`_

   * - T5
     - tomah_fc
     - place, cts
     - 24,393
     - +2.2
     - 0
     - +12.0 (FF +8.4)
     - not routed
     - not routed
     - 3,517
     - `Partition clock tree and routing <partition-routing.rst>`_
   * - T6
     - tomah_fc
     - groute
     - 24,678
     - +2.9
     - 0
     - +12.8 (FF +9.9)
     - 0
     - not routed
     - 3,539
     - `Partition clock tree and routing <partition-routing.rst>`_
   * - T7
     - tomah_fc
     - route, final
     - 24,678 (92,811 with fill)
     - +59.8
     - 0
     - -62.5 (FF -39.2)
     - 0
     - 0
     - 3,539
     - `Partition clock tree and routing <partition-routing.rst>`_
   * - P11
     - fc_partition
     - eco (stopped in detailed routing)
     - not saved
     - -52.7
     - -1,268
     - +25.0 (FF +10.0)
     - 0
     - 1,223 after two router iterations
     - not saved
     - `Sign-off correlation and the first ECO <signoff-correlation.rst>`_
   * - T8
     - tomah_fc
     - cts
     - 23,935
     - -0.8
     - -1
     - +9.4 (FF +6.4)
     - not routed
     - not routed
     - 3,526
     - `Sign-off correlation and the first ECO <signoff-correlation.rst>`_
   * - T9
     - tomah_fc
     - groute
     - 24,162
     - +3.9
     - 0
     - +11.1 (FF +10.0)
     - 0
     - not routed
     - 3,543
     - `Sign-off correlation and the first ECO <signoff-correlation.rst>`_
   * - T10
     - tomah_fc
     - route, final, eco
     - 24,162 (90,597 with fill)
     - +14.0
     - 0
     - +0.2 (FF -1.2)
     - 0
     - 0
     - 3,543
     - `Sign-off correlation and the first ECO <signoff-correlation.rst>`_
   * - P12
     - fc_partition
     - place
     - 40,579
     - -1.6
     - -2
     - (ideal clock)
     - not routed
     - not routed
     - 6,122
     - `Partition layout for closure <partition-closure.rst>`_
   * - P12
     - fc_partition
     - cts
     - 50,552
     - -16.8
     - -240
     - +9.1 (FF -25.3)
     - not routed
     - not routed
     - 7,080
     - `Partition layout for closure <partition-closure.rst>`_
   * - P12
     - fc_partition
     - groute (layers by wire length, stopped in hold repair)
     - not saved
     - -118.0
     - -3,644
     - not read
     - 0
     - not routed
     - not saved
     - `Partition layout for closure <partition-closure.rst>`_
   * - P12
     - fc_partition
     - groute
     - 51,359
     - -23.6
     - -551
     - +17.9 (FF +9.8)
     - 0
     - not routed
     - 7,152
     - `Partition layout for closure <partition-closure.rst>`_
   * - P12
     - fc_partition
     - route, final
     - 51,359 (121,640 with fill)
     - -16.2
     - -161
     - -7.1 (FF -0.1)
     - 0
     - 0
     - 7,152
     - `Partition layout for closure <partition-closure.rst>`_
   * - P12
     - fc_partition
     - eco (every net routed again)
     - 122,010 with fill
     - -20.8
     - -332
     - +18.6 (FF +8.0)
     - 0
     - 0
     - 7,152 before the ECO
     - `Sign-off from a clean checkout <clean-signoff.rst>`_
   * - T11 (trial)
     - tomah_fc
     - place
     - 15,884
     - -24.9
     - -45
     - (ideal clock)
     - not routed
     - not routed
     - 2,834
     - `Partition layout for closure <partition-closure.rst>`_
   * - T11 (trial)
     - tomah_fc
     - cts
     - 22,970
     - -35.9
     - -73
     - +11.0 (FF +4.1)
     - not routed
     - not routed
     - 3,451
     - `Partition layout for closure <partition-closure.rst>`_
   * - T11 (trial)
     - tomah_fc
     - groute
     - 23,619
     - -2.2
     - -2
     - +21.8 (FF +9.1)
     - 0
     - not routed
     - 3,499
     - `Partition layout for closure <partition-closure.rst>`_
   * - T12
     - tomah_fc
     - place
     - 15,877
     - -7.8
     - -10
     - (ideal clock)
     - not routed
     - not routed
     - 2,834
     - `Partition layout for closure <partition-closure.rst>`_
   * - T12
     - tomah_fc
     - cts
     - 22,953
     - -15.3
     - -34
     - +19.4 (FF +5.0)
     - not routed
     - not routed
     - 3,451
     - `Partition layout for closure <partition-closure.rst>`_
   * - T12
     - tomah_fc
     - groute
     - 23,319
     - +0.3
     - 0
     - +18.0 (FF +4.9)
     - 0
     - not routed
     - 3,479
     - `Partition layout for closure <partition-closure.rst>`_
   * - T12
     - tomah_fc
     - route, final
     - 23,319 (90,776 with fill)
     - -43.1
     - -180
     - -3.2 (FF -12.1)
     - 0
     - 0
     - 3,479
     - `Partition layout for closure <partition-closure.rst>`_
   * - T12
     - tomah_fc
     - eco (failed on 547 markers)
     - 91,145 with fill
     - +0.3
     - 0
     - +18.7 (FF -4.3)
     - 0
     - 547
     - 3,479 before the ECO
     - `Partition layout for closure <partition-closure.rst>`_
   * - T12
     - tomah_fc
     - eco (every net routed again)
     - 91,145 with fill
     - -0.3
     - 0
     - +18.4 (FF -4.1)
     - 0
     - 0
     - 3,479 before the ECO
     - `Partition layout for closure <partition-closure.rst>`_
   * - P12
     - fc_partition
     - swap (187 cells change flavour on the final layout, no routing)
     - 121,640 with fill
     - +6.2
     - 0
     - +9.0 (FF +2.5)
     - 0
     - 0 (wires of the final layout)
     - 7,152
     - `Threshold swaps on the routed layouts <vt-swap.rst>`_
   * - T12
     - tomah_fc
     - eco (every net routed again, on the views of P12's swap stage)
     - 91,145 with fill
     - +0.5
     - 0
     - +18.7 (FF -3.8)
     - 0
     - 0
     - 3,479 before the ECO
     - `Threshold swaps on the routed layouts <vt-swap.rst>`_
   * - T12
     - tomah_fc
     - swap (2 cells one flavour slower)
     - 91,145 with fill
     - +0.5
     - 0
     - +26.2 (FF +4.5)
     - 0
     - 0 (wires of the ECO layout)
     - 3,479 before the ECO
     - `Threshold swaps on the routed layouts <vt-swap.rst>`_
   * - P13
     - fc_partition
     - place (RTL without the 112 dead bank bits, 20% slew margin)
     - 40,329
     - +1.8
     - 0
     - (ideal clock)
     - not routed
     - not routed
     - 6,071
     - `Partition run P13 <partition-p13.rst>`_
   * - P13
     - fc_partition
     - cts (chains stitched again by leaf clock net)
     - 45,711
     - -24.1
     - -494
     - +7.6 (FF -20.1)
     - not routed
     - not routed
     - 6,697
     - `Partition run P13 <partition-p13.rst>`_
   * - P13
     - fc_partition
     - groute
     - 46,085
     - -46.8
     - -1,311
     - +16.8 (FF +9.8)
     - 0
     - not routed
     - 6,741
     - `Partition run P13 <partition-p13.rst>`_
   * - P13
     - fc_partition
     - route
     - 46,085
     - -27.9
     - -463
     - +20.4 (FF +1.8)
     - 0
     - 0
     - 6,741
     - `Partition run P13 <partition-p13.rst>`_
   * - P13
     - fc_partition
     - swap (128 cells change flavour; the ECO before it changed nothing)
     - 116,244 with fill
     - -7.0
     - -22
     - +20.4 (FF +3.0)
     - 0
     - 0 (wires of the final layout)
     - 6,741 before fill
     - `Partition run P13 <partition-p13.rst>`_
   * - P13
     - fc_partition
     - swap again (136 cells change flavour, 8 of them clock cells for skew)
     - 116,244 with fill
     - +6.4
     - 0
     - +20.4 (FF +3.0)
     - 0
     - 0 (wires of the final layout)
     - 6,741 before fill
     - `Partition run P13 <partition-p13.rst>`_

   * - T13
     - tomah_fc
     - cts (trial on views of P13's global routes)
     - 20,183
     - -82.1
     - -1,169
     - +10.2 (FF +4.9)
     - not routed
     - not routed
     - 3,253
     - `Partition run P13 <partition-p13.rst>`_
   * - T13
     - tomah_fc
     - groute (trial)
     - 20,691
     - -21.5
     - -128
     - +24.0 (FF +5.0)
     - 0
     - not routed
     - 3,291
     - `Partition run P13 <partition-p13.rst>`_
   * - T14
     - tomah_fc
     - place
     - 15,885
     - -39.3
     - -100
     - (ideal clock)
     - not routed
     - not routed
     - 2,835
     - `Closing runs P13 and T14 <closing-runs.rst>`_
   * - T14
     - tomah_fc
     - cts
     - 21,248
     - -60.5
     - -279
     - +18.5 (FF +8.5)
     - not routed
     - not routed
     - 3,331
     - `Closing runs P13 and T14 <closing-runs.rst>`_
   * - T14
     - tomah_fc
     - groute (setup margin 45 ps, hold margin 15 ps)
     - 21,749
     - +4.1
     - 0
     - +30.7 (FF +13.3)
     - 0
     - not routed
     - 3,371
     - `Closing runs P13 and T14 <closing-runs.rst>`_
   * - T14
     - tomah_fc
     - route, final
     - 21,749 (89,557 with fill)
     - -10.4
     - -28
     - +14.4 (FF -2.0)
     - 0
     - 0
     - 3,371
     - `Closing runs P13 and T14 <closing-runs.rst>`_
   * - T14
     - tomah_fc
     - swap from final (63 cells change flavour, 2 of them clock cells for skew)
     - 89,557 with fill
     - +6.9
     - 0
     - +17.9 (FF +3.3)
     - 0
     - 0 (wires of the final layout)
     - 3,371 before fill
     - `Closing runs P13 and T14 <closing-runs.rst>`_
   * - T15
     - tomah_fc
     - eco on T14's final layout (one repeater, every net routed again)
     - 21,750 (89,559 with fill)
     - -13.8
     - -30
     - +13.9 (FF -2.7)
     - 0
     - 0
     - 3,371
     - `Closing runs P13 and T14 <closing-runs.rst>`_
   * - T15
     - tomah_fc
     - swap from eco (72 cells slower for hold, 3 clock cells for skew)
     - 89,559 with fill
     - +7.9
     - 0
     - +22.8 (FF +5.1)
     - 0
     - 0 (wires of the ECO layout)
     - 3,371 before fill
     - `Closing runs P13 and T14 <closing-runs.rst>`_
   * - P14
     - fc_partition
     - place (core 127.872 x 143.1 um)
     - 40,154
     - +0.2
     - 0
     - (ideal clock)
     - not routed
     - not routed
     - 6,058
     - `Release 1.1 <release-1.1.rst>`_
   * - P14
     - fc_partition
     - cts
     - 45,658
     - -16.7
     - -316
     - +8.3 (FF -3.2)
     - not routed
     - not routed
     - 6,691
     - `Release 1.1 <release-1.1.rst>`_
   * - P14
     - fc_partition
     - groute
     - 45,907
     - -45.9
     - -838
     - +26.7 (FF +6.4)
     - 0
     - not routed
     - 6,718
     - `Release 1.1 <release-1.1.rst>`_
   * - P14
     - fc_partition
     - route
     - 45,907
     - -40.4
     - -442
     - +23.3 (FF +2.4)
     - 0
     - 0
     - 6,718
     - `Release 1.1 <release-1.1.rst>`_
   * - P14
     - fc_partition
     - eco on the final layout (no change, nothing routed)
     - 45,907
     - -40.4
     - -442
     - +23.3 (FF +2.4)
     - 0
     - 0
     - 6,718
     - `Release 1.1 <release-1.1.rst>`_
   * - P14
     - fc_partition
     - swap from eco
     - 45,907
     - +7.3
     - 0
     - +22.7 (FF +2.4)
     - 0
     - 0 (wires of the ECO layout)
     - 6,718
     - `Release 1.1 <release-1.1.rst>`_
   * - T16
     - tomah_fc
     - groute (23 repeaters beside the keep-out)
     - 21,633
     - +21.6
     - 0
     - +29.8 (FF +13.8)
     - 0
     - not routed
     - 3,319
     - `Release 1.1 <release-1.1.rst>`_
   * - T16
     - tomah_fc
     - route
     - 21,633
     - -3.4
     - -3
     - +29.6 (FF -3.7)
     - 0
     - 0
     - 3,319
     - `Release 1.1 <release-1.1.rst>`_
   * - T16
     - tomah_fc
     - eco on the final layout (2 repeaters, 4 nets routed again)
     - 88,550 with fill
     - -3.4
     - -3
     - +29.6 (FF -3.8)
     - 0
     - 0
     - 3,319 before fill
     - `Release 1.1 <release-1.1.rst>`_
   * - T16
     - tomah_fc
     - swap from eco (46 cells slower for hold, 2 clock cells for skew)
     - 88,550 with fill
     - +6.2
     - 0
     - +29.6 (FF +1.8)
     - 0
     - 0 (wires of the ECO layout)
     - 3,319 before fill
     - `Release 1.1 <release-1.1.rst>`_
   * - P15
     - fc_partition
     - route (release build)
     - 45,907
     - -40.4
     - -442
     - +23.3 (FF +2.4)
     - 0
     - 0
     - 6,718
     - `Release 1.1 <release-1.1.rst>`_
   * - P15
     - fc_partition
     - swap from eco (release build, signed)
     - 45,907
     - +7.3
     - 0
     - +22.7 (FF +2.4)
     - 0
     - 0 (wires of the ECO layout)
     - 6,718
     - `Release 1.1 <release-1.1.rst>`_
   * - T17
     - tomah_fc
     - route (release build)
     - 21,633
     - -3.4
     - -3
     - +29.6 (FF -3.7)
     - 0
     - 0
     - 3,319
     - `Release 1.1 <release-1.1.rst>`_
   * - T17
     - tomah_fc
     - eco on the final layout (release build; 2 repeaters, 4 nets routed again)
     - 88,550 with fill
     - -3.4
     - -3
     - +29.6 (FF -3.8)
     - 0
     - 0
     - 3,319 before fill
     - `Release 1.1 <release-1.1.rst>`_
   * - T17
     - tomah_fc
     - swap from eco (release build, signed)
     - 88,550 with fill
     - +6.2
     - 0
     - +29.6 (FF +1.8)
     - 0
     - 0 (wires of the ECO layout)
     - 3,319 before fill
     - `Release 1.1 <release-1.1.rst>`_
   * - P16
     - fc_partition
     - function ECO of release 1.2 on P15 (trial; 17 cells added, 8 removed, 33 nets routed)
     - 45,916
     - +7.2
     - 0
     - +22.7 (FF +2.4)
     - 0
     - 0
     - 6,718
     - `Release 1.2 ECO <release-1.2-eco.rst>`_
   * - P17
     - fc_partition
     - function ECO of release 1.2 on P15, then swap (release build, signed)
     - 45,916
     - +7.2
     - 0
     - +22.7 (FF +2.4)
     - 0
     - 0
     - 6,718
     - `Release 1.2 ECO <release-1.2-eco.rst>`_
   * - T19
     - tomah_fc
     - function ECO of release 1.2 on T17, then swap (release build; failed equivalence at sign-off)
     - 21,641
     - +6.2
     - 0
     - +28.2 (FF +0.4)
     - 0
     - 0
     - not read
     - `Release 1.2 ECO <release-1.2-eco.rst>`_
   * - P18
     - fc_partition
     - global route (release 1.2 build)
     - 46,437
     - -48.4
     - -1,914
     - +24.7 (FF +4.2)
     - 0
     - not routed
     - 6,769
     - `Release 1.2: both levels implemented anew <release-1.2.rst>`_
   * - P18
     - fc_partition
     - route (release 1.2 build)
     - 46,437
     - -36.0
     - -1,044
     - +23.5 (FF +2.1)
     - 0
     - 0
     - 6,769
     - `Release 1.2: both levels implemented anew <release-1.2.rst>`_
   * - P18
     - fc_partition
     - swap from eco (release 1.2 build, signed)
     - 46,437
     - +7.5
     - 0
     - +20.6 (FF +2.1)
     - 0
     - 0 (wires of the route)
     - 6,769
     - `Release 1.2: both levels implemented anew <release-1.2.rst>`_
   * - T20
     - tomah_fc
     - global route (release 1.2 build)
     - 21,226
     - +31.2
     - 0
     - +37.1 (FF +13.7)
     - 0
     - not routed
     - 3,412
     - `Release 1.2: both levels implemented anew <release-1.2.rst>`_
   * - T20
     - tomah_fc
     - route (release 1.2 build)
     - 21,226
     - +7.8
     - 0
     - +28.4 (FF -8.6)
     - 0
     - 0
     - 3,412
     - `Release 1.2: both levels implemented anew <release-1.2.rst>`_
   * - T20
     - tomah_fc
     - eco with hold buffers at 47 endpoints, 83 nets routed again (release 1.2 build)
     - 88,578 with fill
     - +7.5
     - 0
     - +32.7 (FF +2.9)
     - 0
     - 0
     - 3,415 before fill
     - `Release 1.2: both levels implemented anew <release-1.2.rst>`_
   * - T20
     - tomah_fc
     - swap from eco (release 1.2 build, signed)
     - 88,578 with fill
     - -46.7 (flow-only scan input paths; sign-off +16.7)
     - -109
     - +32.7 (FF +3.0)
     - 0
     - 0 (wires of the ECO layout)
     - 3,415 before fill
     - `Release 1.2: both levels implemented anew <release-1.2.rst>`_

P5 and T3 are at commit 3cc0c49, with 8 threads. P7 to P10 ran with 8 threads and T5 to T7 with 6, at commit f115a4f
and later; T4 ran with 4 threads. P11 and T8 to T10 are at commit 59fd8f6 and later, with 8 threads for the
partition and 6 for the top (the top's ECO stage 8). The slack after detailed routing of P10 and T7 was read without
the wires' parasitics and does not stand (runs/signoff-correlation.rst). P11 times the P10 layout by its extraction
before the changes (setup -89.9 ps) and after them, before routing. T8 to T10 balance the top against views of the
routed partition (P10). P5 has 53.7% utilization on a 117.5 x 143.1 um core; T3 has a die of
299.3 x 300.8 um. At TT and FF every placed run meets setup. P12 ran with 8 threads at commit 7279b7d (its last global route at
the commit that followed, with resistance-aware layer assignment), on the 133.06 x 143.10 um core of the freeze. T11 is a trial of the top at commit 9be12d9, with 6 threads, on views
of P12's global-routing database, with a die of 330.37 x 300.78 um; its databases are not kept. T12 is the top's full run on views of P12's final layout, at commit e09752e with 6 threads (its failed ECO stage at commit d1a6955 with 8, the ECO that routes every net again at commit 7bdd427 with 8). P12's ECO that routes every net again ran at commit 7bdd427 with 7 threads. P12's swap stage ran at commit 1f73047 with 8 threads, and T12's ECO and swap stages on its views at the same commit with 8. P13 ran with 8 threads in a clean checkout: synthesis to placement at commit 52bbd53, the tree and global routing at commit c9a60d3, detailed routing at commit 738cf9d, the final, ECO and swap stages at commit 5ef0710, and the ECO and swap stages again at commit 9c42d6b with 4 threads. T13 is a trial of the top at commit 6e8f0da with 4 threads, on views of P13's global-routing database; its databases are not kept. T14 is the top's full run on views of P13's final layout with 8 threads: synthesis to placement at commit 5309140, the tree at commit 5298e07, global routing, detailed routing and the final stage at commit 42c1477, the swap stage from the final layout at commit 42cbde8. The route and final rows read port budgets against a reference register chosen before the extraction (runs/closing-runs.rst). T15 is the top's ECO on T14's final layout with the flow of commit 8fb976a and its swap stage at commit 3710638, both with 8 threads; its ECO row reads port budgets the same way, and its swap stage is the top's signed layout. P14 is the partition at release 1.1's outline, from synthesis, with 8 threads to global routing and 10
from detailed routing, at commits 0e1673e to 5d8913f (the partition stages' inputs unchanged between them); each level's
``stages.txt`` in the build folder gives every stage's commit, times and threads. T16 is the top on views of P14's
final layout, with 10 threads; its global routing ran with 5 threads in a scratch checkout that held the repeater step of commit 96c7f3a. P15 and T17 are the release build of release 1.1: one ``make
signoff THREADS=14`` from an empty build folder, the partition's stages to detailed routing at commit 34e90c0 and
every later stage at commit 03dd2b6 (which changes only the views script), all with 14 threads. Their layouts equal
P14's and T16's byte for byte, so their other stages' rows are P14's and T16's. P16 is a trial of release 1.2's function stage on
P15's layout, with 4 threads, from the working tree's flow before commit a8159ca, its databases kept in a scratch
folder. P17 is release 1.2's partition in the release build folder: ``make start-1.1`` rebuilt P15 at 14 threads
from commit 03dd2b6, and the ECO's synthesis ran at commit a8159ca and its function, swap, GDS and view stages at
commit 79d6c9a, with 8 threads. The trials of the top's ECO (T18) were stopped by the machine's memory or a crash
and are not rows. T19 is the top's ECO in the release build folder on T17 with P17's views, its synthesis and
function stage at commit 79d6c9a and its swap stage at commit 0ccf783, with 8 threads; its patch took three nets
on random evidence alone and failed equivalence (runs/release-1.2-eco.rst). P18 and T20 are release 1.2's build,
implemented anew from synthesis in an empty build folder with 12 threads: the partition's stages to detailed routing
at commit 0c3de2c and its later stages and the top's at commit 60fabd5, which differ only in the bench, documents
and records; the top's ECO, swap and GDS stages ran again at commit b68c9fb, which adds the hold buffers. Each
level's ``stages.txt`` gives every stage's commit, times and threads.
