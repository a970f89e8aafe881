Results that go with the hand-off
=================================

These are the results of the released layouts, P13 (partition) and T15 (top), from the clean ``make signoff`` at
commit cdb387a (runs/closing-runs.rst, section Sign-off from a clean checkout). Each part gives the tool's own lines
and the command that rebuilds the full report, which stays in the build folder.

Memory BIST
-----------

The bench run ``+test=mbist`` starts BIST at the end of the core reset, with updates offered throughout, and reads
every result over AHB-Lite: ``MBIST_STATUS`` and the two fail registers, whose 44 bits name one macro each (11 a
partition: eight bank macros of 128 x 64, then the two frontier macros and the queue macro of 64 x 64). Each fault
case compares the 44 bits with the macros that hold the fault. Sign-off runs it on the RTL and on the netlists; the
lines below are from the top's sign-off run (``build/signoff/tomah_fc/bench/run.test=mbist.log``)::

    FIGURE bist_cycles 3113
    [2971.476 ns] mbist: fault-free run passed
    [5831.476 ns] mbist: stuck bit in the low half of every bank found in 3056 cycles
    [11551.476 ns] mbist: stuck bits in both halves of one bank word found
    [17271.476 ns] mbist: back-to-back runs checked
    BENCH PASS

.. list-table::
   :header-rows: 1

   * - case
     - fail bits read over AHB-Lite
     - result
   * - no fault, run from the end of reset
     - none of 44
     - every macro passes, 3,113 cycles against the 20,000 budget
   * - bit 3 of word 5 stuck at 1 in every bank macro
     - the 32 bank macros, none of the 12 others
     - caught, 3,056 cycles
   * - bit 35 of word 77 stuck at 0 in one bank macro, then bit 30 stuck at 1 in the same word
     - that macro's bit alone, both times
     - caught
   * - bit 63 of word 40 stuck at 0 in every 64 x 64 macro
     - the 12 frontier and queue macros, none of the banks
     - caught
   * - no fault, straight after a failing run
     - none of 44
     - every macro passes

``+test=mbist_reset`` runs back-to-back failing runs with a core reset in each cycle from 3 before to 12 after the
expected done, while AHB-Lite polls the results, and ``mbist_mask`` in ``+test=directed`` plants write-mask faults.
Those lines, from ``run.test=directed.log``::

    directed/mbist_mask: write-mask bit 7 (low half) stuck at 0 in every bank found in every macro of its kind
    directed/mbist_mask: write-mask bit 21 (low half) stuck at 1 in every bank found in every macro of its kind
    directed/mbist_mask: write-mask bit 52 (high half) stuck at 0 in every bank found in every macro of its kind
    EXPECTED FAIL directed/mbist_mask: write-mask bit 45 (high half) stuck at 1 in every bank is not detected (fail bits 0x00000000000), a listed limitation of the masked-write march element
    directed/mbist_mask: write-mask bit 3 (low half) stuck at 0 in every 64-word macro found in every macro of its kind
    directed/mbist_mask: write-mask bit 30 (low half) stuck at 1 in every 64-word macro found in every macro of its kind
    directed/mbist_mask: write-mask bit 33 (high half) stuck at 0 in every 64-word macro found in every macro of its kind
    EXPECTED FAIL directed/mbist_mask: write-mask bit 62 (high half) stuck at 1 in every 64-word macro is not detected (fail bits 0x00000000000), a listed limitation of the masked-write march element

A write-mask bit of the upper half stuck at 1 is not caught, in either macro kind. That is a known limitation of
the march, listed in the README. To rebuild: ``signoff run signoff/tomah_fc.toml --only bench --out
build/signoff/bench``.

Scan shift
----------

``make check-scan-shift`` on the routed netlists that the sign-off runs wrote (``build/signoff/*/layout/final.v``)
shifts 64 bits through each chain in Verilator, the four partitions inside the top::

    reading build/signoff/tomah_fc/layout/final.v build/signoff/fc_partition/layout/final.v, top tomah_fc
    206138 cells, 37085 scan flops
    simulating 61 chains, longest 626 flops
    PASS chain 0: 626 flops, non-inverting, 64 bits shifted through
    PASS chain 59: 557 flops, inverting, 64 bits shifted through
    PASS chain 60: 251 flops, inverting, 64 bits shifted through
    61 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - level
     - flops a chain
   * - 0 to 51 (13 a partition)
     - ``clk``
     - partition
     - 616 to 626
   * - 52 to 59
     - ``clk``
     - spine
     - 554 to 566
   * - 60
     - ``hclk``
     - spine
     - 251

Flat timing
-----------

``make check-flat-timing`` (``scripts/flat_timing.tcl`` in OpenSTA) reads both sign-off runs' netlists and
parasitics, with the four partitions flat under the top, and times every mode at SS and FF::

    PASS func SS: setup WNS 0.006 TNS 0.000, hold WNS 0.020 TNS 0.000 (ns)
    PASS func FF: setup WNS 0.158 TNS 0.000, hold WNS 0.006 TNS 0.000 (ns)
    PASS shift SS: setup WNS 0.500 TNS 0.000, hold WNS 0.020 TNS 0.000 (ns)
    PASS shift FF: setup WNS 0.699 TNS 0.000, hold WNS 0.008 TNS 0.000 (ns)
    PASS bist SS: setup WNS 0.006 TNS 0.000, hold WNS 0.020 TNS 0.000 (ns)
    PASS bist FF: setup WNS 0.158 TNS 0.000, hold WNS 0.006 TNS 0.000 (ns)
    6 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - check
     - slack
     - worst path
   * - setup, func and BIST at SS
     - +6.4 ps
     - ``u_partition0/g_bank[3].u_bank/data_from_history1`` to ``result_data[62]`` of the same bank
   * - hold, func and BIST at FF
     - +5.9 ps
     - ``u_partition0/u_compactor/u_prefix/hold_index[1]`` to ``g_frontier[1].u_frontier/word_valid[31]``
   * - hold, shift at FF
     - +8.3 ps
     - ``u_partition0/u_mbist/fail[0]`` to ``u_partition0/mbist_fail[0]``
   * - hold, func and BIST at SS
     - +20.4 ps
     - ``u_partition0/write_done[3]`` to ``u_spine.g_transport[0].u_transport.write_done_out[3]``

In every mode the 61 scan inputs reach only SI pins through 395 buffers and inverters with ``scan_en`` at 0, which
is the check behind their false path in the functional and BIST modes. The full paths are in
``build/checks/flat_timing/MODE.CORNER.paths.txt`` after the same command.
