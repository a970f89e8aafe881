Sign-off from a clean checkout
==============================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in one call on a clean clone of commit 7bdd427, with ``build/``
linked to the kept build folder. Every flow stage was reused by the content of its inputs: the partition at its
final stage (run P12) and the top at its ECO stage (run T12, whose ECO routes every net again). The call streamed
the top's GDS, ran ``signoff run`` on both levels (8 jobs each) and the own checks, and ended in 2 h 10 min with::

    signoff: failed: signoff-top signoff-checks

Its figures are in ``runs/signoff.csv``. The verdicts, in the tool's own lines::

    SIGNOFF OPEN fc_partition (not signed off): 25 passed; open: slack, electrical; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults, record
    SIGNOFF FAIL tomah_fc (not signed off): 26 passed; failed: slack, clocks; open: levels; not applicable: frozen,
      antenna, rebuilt, faults, record

The partition
-------------

The partition's run read what P12's earlier run read: setup -16.2 ps at SS on 25 endpoints (bank 4's add into
``result_data[62]``), 29 data pins over the slew limit at SS and 10 at FF, each on the pending list, with hold,
clocks, drop, DRC and LVS passing.

The top
-------

On T12's ECO layout every setup item passes (worst +0.66 ps at SS), so the scan outputs, which missed by 40.8 ps on
T10 and by 43.1 ps on T12's route stage, now meet their functional budget. Clock-pin slew passes at 22.2 ps (limit 60
ps at TT; T10 read 72.9 ps), port-register skew at 43.96 ps (limit 45.45 ps), static drop at 1.437% (limit 2%), and
DRC with no violation on 211 of the die's 1,054 windows. The run failed on two things:

- Two pending rows had nothing left under them (the scan outputs' setup and the clock-pin slew), and sign-off asks
  for such rows to be removed::

      fail pending/output_setup/*: nothing fails under the pending row tomah_fc:slack:output_setup/*: remove the row
      fail pending/slew/*: nothing fails under the pending row tomah_fc:clocks:slew/*: remove the row

- Hold at FF, one endpoint in every mode, under the pending hold row::

      fail hold/func/FF: -0.002206 ns (at least 0), lane0_data[163]$_DFFE_PP_/QN to
           u_spine.g_transport[0].u_transport.maint_valid_in$_SDFF_PP0_/SI; 1 of 10129 endpoints miss

  The launching flop sits behind a clock gate (clock arrival 175.6 ps at FF), the capturing one on the register
  tree (227.7 ps); one hold buffer is on the path. The ECO's hold repair left +10.0 ps before it routed every net
  again, and the flow's extraction of the routed ECO read -4.1 ps.

The levels check stays open while the partition's own run is.

With the two rows removed and the hold row brought to -2.2 ps (commit e3810a6), ``signoff run --only slack,clocks
-j 6`` on the same layout read::

    OPEN  slack        54 of 57 items passed, 178 s
    PASS  clocks       24 of 24 items passed, 722 s

Own checks
----------

All passed but flat timing:

- Floorplan, 14 of 14 items: partition utilization 53.5%, channels 10.248 um, chains of at most 631 flops, routing
  layers M6 and M7.
- SLVT share 7.7% (partition, 51,359 cells) and 4.6% (top, 23,677 cells).
- Reset with unknown states: RTL, partition and netlist pass.
- Update latency: 8 cycles over 256 updates (limit 10).
- Scan shift: 61 chains, 64 bits each, on both routed netlists.
- Flat timing across both levels, with each level's extraction:

  .. list-table::
     :header-rows: 1

     * - mode, corner
       - setup WNS (ns)
       - hold WNS (ns)
       - hold TNS (ns)
     * - func SS, bist SS
       - -0.036
       - -0.029
       - -0.735
     * - func FF, bist FF
       - 0.142
       - -0.033
       - -10.662
     * - shift SS
       - 0.459
       - 0.030
       - 0
     * - shift FF
       - 0.673
       - 0.008
       - 0

  The setup misses run from the scan inputs into the partitions' scan flops (``scan_in[30]`` to
  ``u_partition2/write_done[5]``, -35.7 ps), in the functional mode; neither level's own run reads a setup
  miss on these paths, and the cause of the difference is not yet found. The hold misses lie inside the partitions: ``u_maint/value[14]`` to the SI pin of
  ``scan_busy`` reads -32.9 ps at FF with 67.6 ps between the two flops' clock arrivals (177.8 and 245.4 ps), where
  the partition's own run met hold at FF by 3.6 ps. This is the gap between flat and partition timing that runs P10
  and T10 showed (31 ps); its cause is not yet found.

The partition's ECO, every net routed again
-------------------------------------------

The partition's ECO stage, routing every signal net again along its guides (7 threads, commit 7bdd427), made the
same repairs as before (4 buffers on 9 nets for slew, 5 cells resized, 289 hold buffers; setup -3.1 ps before
routing) and routed with no marker: 17,291 markers after its first pass, 3,093, 2,557, 95, 10, 8 and 8 after the
next six, and none after the eighth, in 3 h 18 min (peak 21.6 GB). Its extraction reads::

    eco: ss setup WNS -20.8 ps, TNS -332 ps, hold WNS 18.6 ps
    eco: tt setup WNS 91.6 ps, TNS 0 ps, hold WNS 15.0 ps
    eco: ff setup WNS 152.3 ps, TNS 0 ps, hold WNS 8.0 ps

Hold is met with margin, but setup is 4.6 ps worse than the final stage's (-16.2 ps) and 17.7 ps worse than the
repair's estimate on the old wires: the banks' adds into ``result_data`` (banks 0, 3 and 4) and the clock gates'
enables in ``u_lane0`` lead. The partition therefore stays signed at its final stage.

A sign-off run on this ECO layout (``signoff run -j 8``, with the configuration's layout files pointed at the ECO
stage's database and GDS in a scratch copy, so not a recorded run) read::

    SIGNOFF OPEN fc_partition (not signed off): 26 passed; open: slack, electrical
    fail setup/func/SS: -0.025533 ns (at least 0), lane_valid[0] to u_lane0/_1552_/ENA; 39 of 18140 endpoints miss,
         by 0.3937 ns in all
    fail slew/func/SS: 24 pins over; worst g_bank[1].u_bank/_1132_/A 0.3632 ns (at most 0.32)

Hold at FF rises to +7.7 ps (+3.6 ps on the final stage), clock-pin slew is 39.2 ps and drop 0.299%. The worst
slew pin is the one that the final stage showed (363 ps against 364 ps): the ECO's ``repair_design`` buffered 9
nets but not this one, so the flow and sign-off do not yet see the same slew there; the cause is not yet read.

Trial of the top's ECO with 20 ps of hold margin
------------------------------------------------

A trial of the top's ECO stage (7 threads, in a scratch build folder, with the hold repair's margin raised from 10
to 20 ps in the level's changes; the change is not committed) inserted 22 hold buffers, but its legalization
moved 3,415 cells (376 in the run with 10 ps; the cause is not read), so 6,796 nets changed. It routed with no
marker, and the flow's extraction read::

    eco: ss setup WNS -10.9 ps, TNS -37 ps, hold WNS 36.7 ps
    eco: tt setup WNS 88.8 ps, TNS 0 ps, hold WNS 24.1 ps
    eco: ff setup WNS 148.0 ps, TNS 0 ps, hold WNS 9.3 ps

Hold at FF is met with 9.3 ps, but setup at SS is 10.6 ps worse than the committed ECO's (-0.3 ps), so the margin
was not taken into the flow; the trial was not signed off.
