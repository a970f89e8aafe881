First sign-off runs
===================

Both sign-off runs started on the routed layouts of runs P10 and T7 (``signoff run -j 7`` each, side by side), and
this pass ended before either finished, so neither gave a verdict. What had finished after about ten minutes:

.. list-table::
   :header-rows: 1

   * - level
     - passed
     - failed
   * - fc_partition
     - lock, placement, size, grid, design, lvs, macros, equiv
     - structure
   * - tomah_fc
     - lock, placement, size, design, grid, bench, corners, coverage
     - parasitics, electrical, slack, lvs, macros

The failures, in the tool's own lines::

    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    fail SS: 5 of 25363 loaded nets have no or partial parasitics (unrouted or open?): clk_spine_delay0, ...
    fail slew/func/SS: 3 pins over; worst u_spine.u_reset.u_core_sync.u_second/RESETN 0.4471 ns (at most 0.32)
    fail hold/func/SS: -0.020245 ns (at least 0), u_partition0/queue_data[30] to
         u_spine.g_queue[0].u_queue_output.word_data[24]$_DFFE_PP_/D; 2 of 10129 endpoints miss
    fail hold/func/FF: -0.023018 ns (at least 0), scan_in[13] to u_partition1/scan_in[0]; 21 of 10129 endpoints miss
    fail removal/shift/SS: -0.057622 ns (at least 0), hresetn to u_spine.u_reset.u_fabric_sync.u_second/SETN
    fail gds/cells: 6 cells differ between the GDS and the database: u_partition1 (fc_partition) is not at its
         place in the GDS, ...
    fail lef/fc_partition: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, ...

Each is a row of ``signoff/pending``. Sign-off's hold at the top (-20 ps at SS) is far better than the flow's own
figure for T7 (-62.5 ps), which read the partitions by their clock-tree views. The mirrored partitions' places in
the GDS, the partition LEF of the top's flow and the delay buffers' parasitics are faults of this project's flow;
none of their causes was diagnosed in this pass. Timing of the partition, drop, power, DRC, gate simulation,
mutants, crossings and the own checks on the routed netlists had not run.

The causes of these misses were found in the next pass: the flow's stream, the clock stage's naming, one tie cell
for both reset synchronizers and the flow mode's reset timing (runs/signoff-correlation.rst).
