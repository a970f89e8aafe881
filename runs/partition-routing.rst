Partition clock tree and routing
================================

Runs P6 to P10 took ``fc_partition`` from placement through the clock tree and routing, with 8 threads. Every slack
below is at SS and rests on the typical-only register-file views, so it is an estimate.

Unbuffered scan enable (P6)
---------------------------

P6 built the clock tree on the placement of P5 and then stopped in global routing. After the tree and its repair,
the stage report read::

    cts: core 117.5 x 143.1 um, 50340 cells, 8381 sequential, SLVT 6.6%
    cts: cell area 6942 um2, macro area 2949 um2, utilization 59.3%
    cts: ss setup WNS -51.2 ps, TNS -4276 ps, hold WNS 9.0 ps
    cts: ff setup WNS 142.2 ps, TNS 0 ps, hold WNS -4.4 ps

Global routing had no overflow (31% of the resources used), but setup on the global routes fell to -232 ps. The worst
path started at a bank's ``data_value`` register, whose inverter drove 28.6 fF at a slew of 462 ps::

     2   28.6  462.2  166.1  667.1 ^ g_bank[5].u_bank/_0955_/Y (INVx1_ASAP7_75t_R)

The net has two sinks 20 um away, but its route guide climbed from y = 37 um to y = 86 um on M5 and M6 and came back.
The router had also warned::

    [WARNING GRT-0281] Net scan_en has a large fanout of 8382 terminals.

The flow timed the partition with the functional SDC, in which ``scan_en`` is held at 0 by case analysis. Repair
skips a net under case analysis, so ``scan_en`` reached all 8,382 scan flops and clock gates as one net, and its
route took the lower layers across the whole partition. The same held for ``test_mode`` and ``mbist_mode``.

The flow now reads a mode of its own (``flow``) that leaves the three test pins free. Repair then buffers their nets,
and hold repair also covers the shift paths. The sign-off modes still hold the pins by case analysis.

The clock tree put the 167 clock gates (145 from synthesis, 22 in the register-file wrappers) on the builder's macro
tree and the 568 ungated registers on a register tree. Register clock arrivals at SS then spread from 354 to 459 ps,
and the worst path lost 72 ps to skew and OCV on the 400 ps of insertion. Building the tree with ``-balance_levels``
changed nothing (the same 87 delay buffers and 281 ps of setup skew). The tree also needed 7,797 hold buffers. A
designed trunk is left for the closure work.

Static test pins after the tree (P7, P8)
----------------------------------------

P7 placed the partition again with the flow mode: 40,870 cells at 54.0% and -0.7 ps at SS with ideal clocks. After
the tree (P8) the report read -114 ps, but on paths that sign-off never times::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: g_bank[0].u_bank/_1180_ (rising clock gating-check end-point clocked by clk)
                            545.40  954.53 v input external delay
                            219.46 1128.46   clock network delay (propagated)
                                   -114.04   slack (VIOLATED)

With its pins free, the flow mode timed ``scan_en`` against the early clock of each clock gate (219 ps against a
mean of 409 ps) with the functional input budget. From global routing on, the flow times the three static test pins
for hold only. Global routing (P9) then had no overflow, and setup stood at -113 ps on the bank compute path::

    groute: overflow 0
    groute: core 117.5 x 143.1 um, 53793 cells, 8381 sequential, SLVT 7.8%
    groute: cell area 7248 um2, macro area 2949 um2, utilization 61.1%
    groute: ss setup WNS -113.0 ps, TNS -7316 ps, hold WNS 14.0 ps

The launch register of that path had a clock arrival of 421.6 ps with a clock slew of 102 ps, and the capture register
310.8 ps. On the global routes the registers' clock pins reached slews of up to 311 ps, 87 of them over the 60 ps
that sign-off allows at TT. The data path itself takes 774 ps of the 849 ps that the period leaves after uncertainty
and setup, so the tree costs the whole miss. Detailed routing was started at this slack, since this pass is to
reach GDS and sign-off however dirty, and the tree is the first item of the closure work.

Top clock tree (T4, T5)
-----------------------

T4 placed the top on views of the partition after its tree, and stopped in hold repair::

    [INFO RSZ-0032] Inserted 3909 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The builder had put the four partitions on its macro tree together with the spine's clock gates and balanced the
spine to their insertion delay, and neighbouring spine flops were 131 ps apart on their scan paths. Driving the
partitions from a single buffer at the clock pin instead put their registers about 170 ps after the spine's, and
hold repair stopped at 11,648 buffers with -346 ps left at the partitions' scan inputs. T5 builds the spine's tree
alone, gives the partitions a placed trunk, and adds delay buffers ahead of the early root until both sides meet::

    clock: spine registers at 365.0 ps, partition registers at 537.7 ps
    clock: 5 delay buffers, spine at 493.6 ps, partitions at 495.2 ps
    cts: core 299.3 x 300.8 um, 24393 cells, 4835 sequential, SLVT 4.2%
    cts: ss setup WNS 2.2 ps, TNS 0 ps, hold WNS 12.0 ps
    cts: ff setup WNS 130.5 ps, TNS 0 ps, hold WNS 8.4 ps

Hold repair still added 8,546 buffers, mostly on the spine's scan paths.

Detailed routing (P10, T7)
--------------------------

Both levels went into detailed routing from their global routes, the partition with 8 threads and the top with 6
beside it. The router's marker counts after each iteration, and each iteration's time, were:

.. list-table::
   :header-rows: 1

   * - iteration
     - P10 markers
     - P10 time (min)
     - T7 markers
     - T7 time (min)
   * - 0
     - 17,377
     - 35.6
     - 7,503
     - 21.1
   * - 1
     - 2,700
     - 42.9
     - 1,192
     - 30.3
   * - 2
     - 2,029
     - 35.9
     - 921
     - 15.6

Both runs then converged: the partition had 4 markers after iteration 3 and none after iteration 4, the top 16 and
then none. On the extracted wires the partition met setup within a picosecond, far better than on its global routes,
and both levels missed hold::

    route: 0 router violations
    route: core 117.5 x 143.1 um, 53793 cells, 8381 sequential, SLVT 7.8%
    route: ss setup WNS -0.6 ps, TNS -1 ps, hold WNS -45.2 ps
    route: ff setup WNS 175.3 ps, TNS 0 ps, hold WNS -30.5 ps

    route: 0 router violations
    route: ss setup WNS 74.5 ps, TNS 0 ps, hold WNS -62.5 ps
    route: ff setup WNS 212.4 ps, TNS 0 ps, hold WNS -39.2 ps

The partition took 161 minutes to route and the top 94. The hold misses appear only once the wires are extracted, so
they are for an ECO on the routed databases, which this pass did not reach. The final stage filled the rows (the
stage report counts fill cells, so its cell count and utilization include them), and both levels were streamed to
GDS and handed to sign-off.

In the partition the markers after iteration 2 were end-of-line keep-outs on M2 (525), spacing on M3 (319) and M1
(220), and shorts on M2 and M3 (61 and 57), all in the lower layers where pins are dense. At 61.1% utilization, with
6,990 hold buffers among the standard cells, the router spent 4.5 CPU hours an iteration on 54,000 cells. The next
partition run should lower the density before routing: an outline sized for 54% with the tree and hold buffers in,
a designed clock trunk that cuts the skew behind most hold buffers, and larger global-routing adjustments on M2 and M3 so that
global routing sees the pin congestion that the detailed router meets.
