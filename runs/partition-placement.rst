Partition placement and the pending-update depth
================================================

Runs P1 to P3 placed ``fc_partition`` on its first floorplan (core 136.9 x 143.1 um, then 142.1 x 143.1 um) after
full synthesis, at the slow corner with OCV and uncertainty in. They decided the per-bank pending-update depth and
the coding of the bank compute stage.

Cause
-----

P1 ran with ``BANK_QUEUE_DEPTH`` = 4 and an adder and comparator written out bit by bit. Its report read::

    place: core 136.9 x 143.1 um, 45062 cells, 9129 sequential, SLVT 6.2%
    place: ss setup WNS -115.5 ps, TNS -34701 ps, hold WNS -18.4 ps

Every failing path ran from a forwarding-history register of a bank through the forwarding select into the compute
stage's result register. Synthesis had kept the written-out carry logic as a ripple chain (MAJx2 cells in a row),
because the generic adder map never saw an adder. The partition also held 45,062 cells against the plan's 27,000,
with 9,129 flops that needed 14 scan chains of 700.

Fix
---

The compute stage was rewritten with plain ``+`` and ``<`` so that synthesis maps a parallel-prefix adder. The
depth went from 4 to 2, the smallest of the range 2 to 8, because it brings the placed partition nearest the
planned 27,000 cells. The bench's workload run still gives ``FIGURE update_rate 8.00`` at depth 2, since a bank
issues one update every cycle and the queue only covers two arrivals in one cycle. P3 also brought the dont-use
list into the repair steps, which had placed 2,159 HB4xp67 cells before.

Result
------

.. list-table::
   :header-rows: 1

   * - run
     - depth
     - cells
     - flops
     - SS WNS (ps)
     - SS TNS (ps)
   * - P1
     - 4
     - 45,062
     - 9,129
     - -115.5
     - -34,701
   * - P2
     - 2
     - 40,123
     - 8,381
     - -24.0
     - -213
   * - P3
     - 2
     - 40,075
     - 8,381
     - -7.2
     - -14

The remaining paths are still in the bank compute stage: the forwarding select fans out to 64 multiplexer bits
(about 190 ps of buffering) ahead of the 32-bit add or compare. Not yet checked in these runs: scan flops (the swap
to ``SDFHx1`` comes in a later run), hold repair, and utilization, which is 41.3% against the target of 54% because
the outline was sized from an estimate of the placed area.
