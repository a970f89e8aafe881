Partition run P13
=================

Run P13 lays the partition out again from synthesis, with every fix that the reading of P12 justified before
routing. It ran in a clean checkout of the commit named at each stage, with 8 threads.

What changed against P12
------------------------

.. list-table::
   :header-rows: 1

   * - change
     - cause
     - commit
   * - 112 bank register bits removed (``set_bit[1:0]``, the low-bit pipeline, the bank bits of queue entries)
     - they drive nothing; synthesis kept them behind the banks' kept boundaries
     - 2332b0d
   * - slew and capacitance repaired 20% inside the limits at placement and global routing
     - extraction reads up to 17% more slew than the global-route estimate (runs/slew-margin.rst)
     - 2bdad9a
   * - scan chains stitched again by leaf clock net after the tree, each ending at the flop nearest its port
     - scan hops between clock branches took about 4,400 hold buffers (runs/hold-buffers.rst)
     - c9a60d3

The sign-off SDCs of each mode no longer count as stage inputs (commit 52bbd53), so the scan-input exception of the
functional modes sent no stage back.

Stages
------

::

    synth: 38655 cells, 8086 flops, 11 macros, 8124 um2 with macros, SLVT 12.1%
    place: core 133.1 x 143.1 um, 40329 cells, 8253 sequential, SLVT 8.0%
    place: ss setup WNS 1.8 ps, TNS 0 ps, hold WNS 11.8 ps
    scan: clk chains reordered by leaf clock net, 897 hops between leaf nets, 2 scan nets left undriven removed
    cts: core 133.1 x 143.1 um, 45711 cells, 8253 sequential, SLVT 8.1%
    cts: ss setup WNS -24.1 ps, TNS -494 ps, hold WNS 7.6 ps
    cts: ff setup WNS 108.5 ps, TNS 0 ps, hold WNS -20.1 ps
    groute: overflow 0
    groute: core 133.1 x 143.1 um, 46085 cells, 8253 sequential, SLVT 9.1%
    groute: cell area 6741 um2, macro area 2949 um2, utilization 51.4%
    groute: ss setup WNS -46.8 ps, TNS -1311 ps, hold WNS 16.8 ps
    groute: ff setup WNS 127.9 ps, TNS 0 ps, hold WNS 9.8 ps

.. list-table:: Against P12
   :header-rows: 1

   * - figure
     - P12
     - P13
   * - cells after the tree stage
     - 50,552
     - 45,711
   * - cells after global routing
     - 51,359 (routed)
     - 46,085
   * - setup at SS after global routing (WNS, TNS)
     - -23.6 ps, -551 ps
     - -46.8 ps, -1,311 ps
   * - hold after global routing (SS, FF)
     - 17.9 ps, not recorded
     - 16.8 ps, 9.8 ps
   * - utilization after global routing
     - 53.5% (final)
     - 51.4%

The tree stage added 4,841 cells instead of 9,973. Global routing met hold at every corner and had no overflow.

Setup at global routing
-----------------------

Every endpoint under 0 ps at SS is a bank's ``result_data`` register, as in P12. The worst path starts at
``g_bank[4].u_bank/data_from_history1``, whose clock arrives at 341.0 ps through a 47 ps delay buffer of the tree
(``delaybuf_29_clk``) ahead of its clock gate, while the capturing ``result_data[30]`` sees 285.1 ps. The data path
is 28 gates of the result adder and its selects, all SL, 854 ps from the launching clock pin. Three probes, none
taken:

- Moving the clock gate of ``data_from_history1`` in each bank ahead of its delay buffer or leaf buffer (a scratch
  session on ``groute.odb``) took the worst setup from -46.8 to -44.4 ps and TNS from -1,311 to -927 ps, because
  other select registers launch the same adders, and opened hold to -94.4 ps at SS.
- ``clock_tree_synthesis -balance_levels``, ``-delay_buffer_derate 0`` and ``-no_insertion_delay`` on P13's
  placement, with the stage's reorder and before repair: the first two built the same tree (17 delay buffers,
  worst ``result_data`` -51.2 ps); the third built none and read -53.1 ps with hold 33 ps worse at SS.
- Synthesis with an ABC delay target of 550 ps instead of 650 mapped the banks' compute module to the same 1,131
  gates and 671.8 ps.

P12's swap stage recovered 22 ps on the same endpoints by moving their registers to SL, and P12 gained 7 ps from
global to detailed routing. The adders' margin is therefore the open setup item of this partition.

Detailed routing
----------------

Detailed routing ran at commit 738cf9d with 8 threads and took 2 h 28 min (peak 20.1 GB). Its passes left 16,991,
3,046, 2,414, 73, 9 and 9 markers, and the first pass over stubborn tiles left none. On its extraction::

    route: 0 router violations
    route: cell area 6741 um2, macro area 2949 um2, utilization 51.4%
    route: ss setup WNS -27.9 ps, TNS -463 ps, hold WNS 20.4 ps
    route: tt setup WNS 87.7 ps, TNS 0 ps, hold WNS 13.5 ps
    route: ff setup WNS 135.5 ps, TNS 0 ps, hold WNS 1.8 ps

Setup at SS gained 18.9 ps from global routing, against 7.4 ps on P12, and hold holds at every corner. The
remaining misses are the same result adders, for the swap stage; P12's gained 22 ps there.

.. image:: fc_partition-p13-route.png
   :width: 480

The routed partition (M2 to M6, drawn from ``route.def``): M6 (red) carries the long nets across the centre column
of macros, and the cells leave the macros' columns at the west and east edges free.

ECO and swap stages
-------------------

The final stage filled the rows and read the same slack. The ECO stage, which now adds only slew buffers, found no
pin over its limit and routed nothing, and the swap stage then moved 128 cells to other flavours (run at commit
5ef0710 with 8 threads)::

    eco: 0 nets buffered for slew
    eco: 0 nets to route again
    vt: setup round 1: 118 cells on paths under 5.0 ps, 117 to SL, 1 kept for hold, worst -19.5 ps
    vt: setup round 2: 8 cells on paths under 5.0 ps, 8 to SL, 0 kept for hold, worst -806.1 ps
    vt: setup round 4: 0 cells on paths under 5.0 ps, 0 to SL, 0 kept for hold, worst -806.1 ps
    swap: 0 pins over their slew limit after the swaps:
    swap: ss setup WNS -7.0 ps, TNS -22 ps, hold WNS 20.4 ps
    swap: ff setup WNS 135.5 ps, TNS 0 ps, hold WNS 3.0 ps

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (WNS, TNS)
     - hold at FF
     - slew misses
   * - route
     - -27.9 ps, -463 ps
     - +1.8 ps
     - 0
   * - swap
     - -7.0 ps, -22 ps
     - +3.0 ps
     - 0

The swaps stopped with 7 ps still missing: from its second round on, the procedure read a worst slack of
-806.1 ps over all corners while the stage's own report per corner reads -7.0 ps at SS, and its path search found
no cell on a path under its 5 ps margin. The same disagreement appeared on P12 (-1,041 ps, runs/vt-swap.rst).

Swap stage again: stale worst slack, and setup by clock skew
------------------------------------------------------------

A session on P13's ECO layout ran the stage's first two setup rounds by hand and then asked both ways::

    after r2 ss -806.0521171649588      (worst_slack -corner ss -max)
    after r2 tt -711.3800132966555
    after r2 ff -654.6803680909759
    ...
                      -12.3   slack (VIOLATED)      (report_checks, same session)

``worst_slack`` keeps a figure that the in-place swaps of registers left stale, while the path search reads the
true paths; a new session on the saved layout reads -7.0 ps both ways. The stage's rounds and its status lines now
take the worst slack from a path search at each corner (``vt_worst_slack``, ``vt_corner_slack`` in
``flow/lib/vt.tcl``).

The six paths still under zero after the data swaps all start at ``g_bank[5].u_bank/data_from_history1`` and end at
``result_data`` registers of the same bank, every cell between them already SL. The launching register's clock passes
two tree delay buffers and the clock gate ``g_bank[5].u_bank/_1169_`` (``ICGx1_ASAP7_75t_R``), which the capturing
branch (gate ``_1168_``) does not share::

    154.0 ^ clkbuf_leaf_36_clk/Y (BUFx8_ASAP7_75t_L)
    182.6 ^ g_bank[5].u_bank/delaybuf_25_clk/Y (BUFx12_ASAP7_75t_L)
    208.9 ^ g_bank[5].u_bank/delaybuf_24_clk/Y (BUFx12_ASAP7_75t_L)
    235.2 ^ g_bank[5].u_bank/_1169_/GCLK (ICGx1_ASAP7_75t_R)
    297.4 ^ g_bank[5].u_bank/data_from_history1$_DFFE_PP_/CLK     (capture register's clock: 226.9)

A trial that swapped that gate alone to SL read +4.6 ps at SS with hold unchanged at every corner. The swap stage
now has a step for this case (``vt_repair_setup_skew``): on each path under the margin, the clock cells that only the
launching branch passes go one flavour faster and those that only the capturing branch passes one flavour slower,
one at a time; a swap stays only if those paths' slack rises, the worst setup slack does not fall and no corner's
hold falls below the lower of its value and the floor. The partition's stage ran again at commit 9c42d6b with 4
threads (its ECO stage first, whose stamp includes ``flow/lib/vt.tcl``; it again changed nothing)::

    vt: setup round 3: 1 cells on paths under 5.0 ps, 1 to SL, 0 kept for hold, worst -7.0 ps
    vt: skew round 1: 9 clock cells on paths under 5.0 ps, 8 tried, 8 kept, worst 6.4 ps
    vt: hold round 2: 1 paths under 2.0 ps, 1 cells one flavour slower, worst 3.0 ps
    swap: ss setup WNS 6.4 ps, TNS 0 ps, hold WNS 20.4 ps
    swap: tt setup WNS 92.4 ps, TNS 0 ps, hold WNS 13.5 ps
    swap: ff setup WNS 135.5 ps, TNS 0 ps, hold WNS 3.0 ps

Eight clock cells changed flavour: the gate ``_1169_`` from R to L, four BUFx12 of the launching branch from L to SL,
and three BUFx12 of the capturing branch from L to R (``reports/swap.tsv``, reason ``skew``). The stage's figures
come from a new extraction of the saved layout. The flow now meets setup, hold and slew on P13 at every corner.

Top trial T13 on P13's global routes
------------------------------------

Run T13 is a trial of the top in a scratch build folder at commit 6e8f0da, with 4 threads, on views that
``flow/lib/views.tcl`` wrote from P13's ``groute.odb`` (placement-estimated parasitics), to judge the reorder and
the new views at the top before P13 is routed. Its databases are not kept for sign-off::

    clock: 3 delay buffers, spine at 449.9 ps, partitions at 447.8 ps
    scan: clk chains reordered by leaf clock net, 399 hops between leaf nets, 0 scan nets left undriven removed
    cts: core 330.4 x 300.8 um, 20183 cells, 4835 sequential, SLVT 5.5%
    cts: ss setup WNS -82.1 ps, TNS -1169 ps, hold WNS 10.2 ps
    groute: overflow 0
    groute: core 330.4 x 300.8 um, 20691 cells, 4835 sequential, SLVT 5.4%
    groute: ss setup WNS -21.5 ps, TNS -128 ps, hold WNS 24.0 ps
    groute: ff setup WNS 99.6 ps, TNS 0 ps, hold WNS 5.0 ps

The top's tree stage now adds 4,281 cells (T12: 7,076). The new views put the partitions' registers at 447.8 ps, and
the top's tree balances its spine to them (T12 balanced to 400.2 ps). Every setup miss after global routing is a
scan output port fed from a partition's ``scan_out`` pin (worst ``scan_out[27]``, -21.5 ps).

Sign-off on the swapped layout, and the port budgets' reference register
-----------------------------------------------------------------------

``signoff run signoff/fc_partition.toml -j 6`` on the swap stage of commit 9c42d6b passed every check but two::

    FAIL  electrical   19 of 20 items passed
            fail pending/slew/*: nothing fails under the pending row fc_partition:electrical:slew/*: remove the row
    FAIL  slack        52 of 54 items passed
            fail output_setup/func/SS: -0.006936 ns (at least 0), mbist_fail[10]$_SDFF_PP0_/QN to scan_out[4]; 1 of 135 endpoints miss
            fail output_setup/bist/SS: -0.006936 ns (at least 0), mbist_fail[10]$_SDFF_PP0_/QN to scan_out[4]; 1 of 135 endpoints miss

The slew row of ``signoff/pending`` is gone, since the layout has no slew miss. The flow's swap stage had read
+17.8 ps on the same path, with the same arrival (641.8 ps). The difference is the required time: the port budgets
count from the register nearest the mean clock arrival, which the constraints choose as they are read
(``at_mean_arrival``). Sign-off reads its extraction first and took ``u_queue/credit[0]`` (298.3 ps at SS); the swap
stage read the constraints before its SPEF, on pin loads alone, and took ``g_bank[1].u_bank/set_bit[0]``, which
arrives at 323.0 ps on the extracted wires, 24.7 ps later. The swap stage now reads the SPEF first (commit f9bd62e).
Read so, a session with all three corners takes a register 4.1 ps later at SS than a session with SS alone, as
sign-off has (required time at ``scan_out[4]`` 639.4 ps against 635.3 ps), because with several corners the choice
is the register nearest the mean at every corner.

The earlier stages (route, final, ECO) still read their constraints before the extraction, in the stage runner
that every stage's stamp includes; their port figures carry the same offset. Changing the runner reruns every
stage, so it waits for the next full run.

The partition is signed off
---------------------------

The swap stage ran again at commit f9bd62e, reading the SPEF before the constraints (4 threads)::

    vt: skew round 1: 9 clock cells on paths under 5.0 ps, 8 tried, 8 kept, worst 6.4 ps
    vt: hold round 3: 2 paths under 2.0 ps, 0 cells one flavour slower, worst 0.2 ps
    swap: ss setup WNS 6.4 ps, TNS 0 ps, hold WNS 20.4 ps
    swap: ff setup WNS 122.1 ps, TNS 0 ps, hold WNS 0.2 ps

A session with SS alone loaded, as sign-off has, then read +10.9 ps at ``scan_out[4]`` (required time 635.3 ps
against sign-off's 634.9 ps on the earlier layout). ``signoff run signoff/fc_partition.toml -j 5`` on the views of
this layout passed every check but ``record`` (the recorded figures were P12's), and the same run with ``--record``
(``-j 5``, 48 minutes) reads::

    PASS  electrical   19 of 19 items passed
    PASS  slack        54 of 54 items passed
    PASS  clocks       15 of 15 items passed
    PASS  drc          3 of 3 items passed
    figures: ... cell_area_um2=6740.8 wire_length_um=3.4004e+05 power_mw=34.742 period_ns=0.909 setup_slack_ns=0.006423 hold_slack_ns=0.003341 timed_endpoints=54127 exceptions=2 excepted_endpoints=26
    SIGNOFF PASS fc_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first sign-off run, on the swap stage of commit 9c42d6b, had also failed ``clocks``: 41 of 904 port registers
more than 45.45 ps from the mean at SS (the worst ``u_lane1/store[1][27]``, 46.9 ps early). The runs on the later
swap stage pass it; the two layouts differ only in flavours of data cells (101 against 117 cells moved to SL in the
first setup round, and four hold swaps), and why the lane registers' clock arrival moved was not read.

.. image:: fc_partition-p13-swap.png
   :width: 480

The signed partition (M2 to M6 of ``swap.def``, drawn by ``flow/lib/picture.py`` through ``make
build/fc_partition/swap.png``).
