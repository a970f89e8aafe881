Threshold swaps on the routed layouts
=====================================

The partition's final layout (run P12) missed sign-off on setup (-16.2 ps at SS, 25 endpoints) and on slew (29
pins over 320 ps at SS, 10 at FF), and its ECO, which must route every net again, took 3 h 18 min and lost setup.
This record covers a stage that mends such misses without routing: ``flow/lib/swap.tcl`` with the procedures of
``flow/lib/vt.tcl``, run at commit 1f73047 with 8 threads.

Why it needs no routing
-----------------------

The kit's L, R and SL flavours of a cell share one footprint: compared macro by macro, with the flavour suffix taken
out, the three LEF files differ only in the implant obstruction layers (LVTN/LVTP, SLVTN/SLVTP, none for R) of all
212 cells. A cell that changes flavour keeps its place, its pins and its wires, so the extraction that decided the
swap stays that of the layout. The ECO stage now compares masters without their flavour too, so a flavour swap
there neither unlocks a cell for legalization nor sends its nets to the router.

What the reports showed
-----------------------

Read from the sign-off reports of P12's final layout and from OpenROAD sessions on ``final.odb`` with the sign-off
SPEF of each corner (the flow's own extraction gave the same slews and setup slack):

- The setup misses all end in the banks' result adders (``data_from_history1`` and ``data_from_result`` into
  ``result_data``), about 30 gates deep. Every gate on them was SL already; the flops at both ends were L. The
  launching flop's clock also passes a 35 ps delay buffer of the tree ahead of its clock gate.
- The slew misses are long wires from weak drivers: a scan flop (``set_bit[5]``, SDFHx1) across 48 um to
  ``g_bank[1].u_bank/_1132_/A`` (25 fF of wire, 363.7 ps), INVx1 and AO21x2 cells in R. The ECO's
  ``repair_design`` did not see most of them: it warns EST-0027 and times by wire-load models, and found 9.
- R has the smallest input capacitance of the three flavours: on the flop's net, loads in L raised the far slew to
  320.7 ps and loads in SL to 321.1 ps, against 320.3 ps in R.

The swap stage on P12's final layout
------------------------------------

``make fc_partition-swap`` (from the final stage; ``flow/fc_partition/swap.tcl``), 187 swaps
(``build/fc_partition/reports/swap.tsv``)::

    vt: slew round 1: 29 pins over their limit, 9 cells to SL
    vt: slew round 2: 1 pins over their limit, 4 cells to SL
    vt: setup round 1: 169 cells on paths under 5.0 ps, 165 to SL, 4 kept for hold, worst -3.9 ps
    vt: setup round 2: 3 cells on paths under 5.0 ps, 2 to SL, 1 kept for hold, worst 6.2 ps
    vt: hold round 1: 4 paths under 2.0 ps, 4 cells one flavour slower, worst -2.1 ps
    vt: hold round 2: 3 paths under 2.0 ps, 3 cells one flavour slower, worst 2.5 ps
    swap: 1 pins over their slew limit after the swaps: {g_bank[1].u_bank/_1132_/A}
    swap: ss setup WNS 6.2 ps, TNS 0 ps, hold WNS 9.0 ps
    swap: ff setup WNS 155.1 ps, TNS 0 ps, hold WNS 2.5 ps

Of the swaps, 77 are scan flops (L or R to SL). SLVT rose from 7.7% to 8.1% of the partition's cells
(``scripts/check_vt_share.py`` on ``swap.v``; limit 28%).

Sign-off of the swapped partition (``signoff run signoff/fc_partition.toml -j 6``, same commit)::

    SIGNOFF FAIL fc_partition (not signed off): 25 passed; failed: slack, record; open: electrical; not applicable:
      frozen, antenna, rebuilt, levels, goals, faults

- Setup passes in every mode and corner (+6.2 ps at SS) and hold too (+4.9 ps at FF); ``slack`` failed only because
  the pending setup row had nothing left under it (since removed), and ``record`` because the setup figure moved
  from the recorded -16.2 ps (renewed with ``--only slack,electrical --record``).
- Slew: 1 pin over at SS (``g_bank[1].u_bank/_1132_/A``, 320.3 ps) and 4 at FF (320.2 ps, far loads of
  ``g_bank[1].u_bank/place7542``, a BUFx10 in SL). No flavour mends either; each needs a buffer, that is, routing.

With the row removed and the figures renewed, the full run again (``-j 10``)::

    SIGNOFF OPEN fc_partition (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults

Clock-pin slew 39.9 ps at TT, port-register skew 23.0 ps, drop 0.299%, DRC clean on 42 of 210 windows, LVS,
equivalence, gate simulation and mutants passing, as on the final layout.

The top on the swapped partition
--------------------------------

The swapped partition's sign-off views changed, so the top's ECO ran again on them (every net routed again, 1 h 30
min with 8 threads, 0 markers; flow SS +0.5 ps, FF hold -3.8 ps), then its swap stage::

    vt: hold round 1: 2 paths under 3.0 ps, 2 cells one flavour slower, worst 4.5 ps
    swap: ff setup WNS 150.3 ps, TNS 0 ps, hold WNS 4.5 ps

``signoff run signoff/tomah_fc.toml -j 10`` on it, with the pending hold row removed first::

    SIGNOFF OPEN tomah_fc (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt,
      faults

Setup +0.88 ps at SS, hold +6.4 ps, no data pin over its slew limit, clock-pin slew 22.8 ps at TT, port-register skew
43.78 ps (limit 45.45 ps), drop 1.437%, DRC clean on 211 of 1,054 windows, LVS, equivalence, gate simulation and
mutants (28 of 30, 19 of 20 in control) passing. The levels check, run again once the partition's run read OPEN::

    OPEN  levels       0 of 1 items passed, 4 s
            fail fc_partition: build/signoff/fc_partition/report.json says OPEN

Own checks on the swap stages: floorplan and layers 14 of 14, SLVT 8.1% and 4.6%, scan shift through all 61 chains
pass.

The partition's ECO with only the changed nets routed
-----------------------------------------------------

Before the swap stage took its place, the ECO stage ran on P12's final layout with the same slew and setup swaps
and one buffer beside ``set_bit[5]``, routing only the 2 nets that changed (the working tree before commit 1f73047, whose partition ECO script had no line to route every net). The
detailed router stopped twice on a scan flop's SE pin without an access point (DRT-1231, nets that nothing
touched; the stage took their wires off and routed again) and read 814 markers at 30% and 1,312 at 60% of its first
pass. It was stopped 40 minutes in. The ECO stage therefore keeps routing every net again
(``flow/fc_partition/eco.tcl``), and the signed chain runs the swaps on the final layout.

Flat timing
-----------

Reading the top's and the partitions' sign-off netlists and SPEFs flat showed that 47,060 of the partition SPEF's
51,437 nets (1,038 of its 1,172 clock nets) took no parasitics: that SPEF uses the divider ``|`` and holds flat
names with ``/`` inside (``u_scanner/hold13874``), which the linked netlist holds as escaped names.
``report_parasitic_annotation`` read 191,742 drivers without parasitics. Through a copy with the divider ``/`` and
each ``/`` escaped, 3,502 remained (792 for each partition alone, nets without wires) and none in part. The flat
check now reads that copy and fails on drivers in part or on more than 3% without parasitics
(``scripts/flat_timing.tcl``; good and mismatched cases in ``tests/cases/flat_timing_spef``).

``make check-flat-timing`` on the sign-off runs of P12's and T12's swap stages (commit 12e1eeb), each session with
``annotation: 3502 drivers without parasitics, 0 with part, of 230373 nets``::

    FAIL func SS: setup WNS -0.054 TNS -0.246, hold WNS 0.018 TNS 0.000 (ns)
    FAIL func FF: setup WNS 0.130 TNS 0.000, hold WNS -0.003 TNS -0.019 (ns)
    PASS shift SS: setup WNS 0.462 TNS 0.000, hold WNS 0.032 TNS 0.000 (ns)
    PASS shift FF: setup WNS 0.675 TNS 0.000, hold WNS 0.010 TNS 0.000 (ns)
    FAIL bist SS: setup WNS -0.054 TNS -0.246, hold WNS 0.018 TNS 0.000 (ns)
    FAIL bist FF: setup WNS 0.130 TNS 0.000, hold WNS -0.003 TNS -0.019 (ns)

The earlier figures (hold -33 ps at FF inside the partitions, setup -36 ps) rested on the unannotated partitions
and do not stand. The setup misses run from the top's scan inputs (worst ``scan_in[30]``) into SI pins of partition
scan flops (worst ``u_partition2/write_done[5]``, -53.8 ps): the scan flop's SI setup arc in the kit's Liberty has
no condition beside the two with ``SE`` in their ``when`` (read in the kit's SS Liberty of SDFHx1), so holding
``scan_en`` at 0 does not remove it. How the two levels' port budgets share the period on these paths is not yet
read. The hold misses run from the top's lane data registers
into the partitions' lane stores (worst ``lane0_data[161]`` into ``u_partition3/u_lane0/store[5][29]``, -3.3 ps)
and into one output port; the top's own run, timing the partition by its Liberty view, meets them.

A trial that did not go in
--------------------------

On the swapped partition, with the sign-off SPEFs loaded in an OpenROAD session (not a flow stage), the 8 loads of
the nets still over their limit that were L or SL and had more than 30 ps of setup slack went to R, whose input
capacitance is the smallest. The 4 pins at FF came under the limit, and ``_1132_/A`` at SS stayed at 320.3 ps (its
two loads were R already). The session then read a worst setup slack of -1,041 ps at SS, while the worst path that
``report_checks`` printed met by 4.5 ps, with the R copy of ``place7541`` (BUFx4f) taking 197 ps into 18.5 fF. In the
same session ``find_timing_paths -slack_max -100`` found no path at all, so the -1,041 ps looks like a stale
``worst_slack`` after the swaps rather than a path; that is not proven, and a stage that prints ``worst_slack``
after swaps (as ``flow/lib/vt.tcl`` does in its round lines) can show such a figure. No load swap is in the stage;
the SS pin needs the ECO's buffer in any case.
