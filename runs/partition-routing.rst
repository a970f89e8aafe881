Partition clock tree and routing
================================

Runs P6 to P8 took ``fc_partition`` from placement through the clock tree and routing, with 8 threads. Every slack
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
