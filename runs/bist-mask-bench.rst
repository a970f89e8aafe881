Release 1.2 bench: write-mask faults, exit status, watchdog and reset sweep
===========================================================================

Release 1.2 changes the masked BIST elements in ``fc_mbist_engine`` and ``fc_mbist_controller`` so that a
write-mask bit stuck at 1 in the upper half is detected. This record covers the bench work that goes with it:
``mbist_mask`` now expects every write-mask fault to be found and named for its own macro, a failing run ends with a
non-zero exit status, the directed run's watchdog can shorten a deadline, and the reset runs can place a reset in
every cycle of each command. The RTL was not changed for any of this. Every run below used seed 1 for
``+test=directed`` and a ``clk`` period of 0.909 ns.

Write-mask faults
-----------------

In release 1.1 ``mbist_mask`` printed an expected fail for a high-half mask bit stuck at 1 and failed the run if
BIST ever found it. On 1.2's RTL the 1.1 bench therefore failed, as intended, and still exited with 0::

    BENCH FAIL directed/mbist_mask: write-mask bit 45 (high half) stuck at 1 in every bank is now detected
      (fail bits 0x1fe3fc7f8ff) but the specification lists it as missed (at 36131.476 ns, clk cycle 39749)
    exit status 0

The expected fail and its case are gone. The fail bits of a fault in one macro must now equal exactly that macro's
bit, which needs the model-to-macro map. The macro models register with the fault package in an order that the
simulator chooses, so the test finds the map first. It starts in functional mode, sets the fault package's
identify flag, under which every model read returns its kind and number, and reads one word of every bank by a
property read and of every frontier macro by a bitmap read. The map on Verilator is not the hierarchy's order (bank
model 19 is partition 2, bank 3, and 64-word models 0 to 3 are the four queues). No indirect access reaches a queue
macro, so a queue model is held to the queue bit of a partition that no other queue model has named. The test then
sets ``mbist_mode`` inside a core reset and runs 58 marches:

.. list-table:: ``mbist_mask`` on release 1.2's RTL
   :header-rows: 1

   * - marches
     - fault
     - expected fail bits
   * - 1
     - none, at the end of the core reset
     - none
   * - 8
     - bits 7, 21, 52, 45 of every bank and 3, 30, 33, 62 of every 64-word macro, stuck at 0, 1, 0, 1
     - exactly that kind's 32 or 12 bits
   * - 44
     - one macro alone, taking the low and high half, stuck at 0 and at 1, in turn
     - exactly that macro's bit
   * - 4
     - bits 12 and 40 of bank model 19, bits 0 and 63 of partition 2's frontier macro 0, one after the other
     - exactly that macro's bit
   * - 1
     - none
     - none

All 58 pass on 1.2's RTL (``directed/mbist_mask: part passed`` at 209,758.976 ns). With release 1.1's engine and
controller (``git show 03dd2b6:rtl/fc_mbist_engine.sv`` and the same for the controller, in a copy of the RTL in the
build folder) the new expectation fails at the first high-half stuck-at-1::

    BENCH FAIL directed/mbist_mask: write-mask bit 45 (high half) stuck at 1 in every bank: fail bits 0x00000000000,
      expected 0x1fe3fc7f8ff (at 37298.976 ns, clk cycle 41033)
    exit status 1

The run stops at its first failure, so the 64-word macros' high-half stuck-at-1 cases were not reached on 1.1.

Exit status
-----------

``fail()`` printed ``BENCH FAIL`` and called ``$finish``, which leaves Verilator's exit status at 0, as the 1.1
bench's run above shows. It now calls ``$fatal(1, ...)`` after the line. With ``--binary --timing`` Verilator 5.046
prints ``%Fatal``, then ``Aborting...``, and exits with 1, which was checked on a small module for ``$finish``
(status 0), ``$fatal`` (1), ``$stop`` (1) and ``$error`` (1) before the change.

``scripts/bench.mk`` builds the bench once with Verilator from ``design.json``'s files, the macro models and the
kit's sequential cell models. ``ci-bench-status`` runs every plusarg set with ``+period_ns=0.909`` and fails on a
non-zero status or a last line other than ``BENCH PASS``. ``ci-bench-status-bad`` runs the planted failure below and
passes only on a non-zero status with the watchdog's ``BENCH FAIL`` line, at most 5 us into the run.

Watchdog
--------

``run_watchdog`` slept until the deadline that it had read, so a directed part that moved the deadline earlier was
not seen until the old one passed, and a part that ended before then passed. The wait now also wakes on an event
that ``set_watchdog`` raises, and every directed part, the first included, sets its own deadline.
``+watchdog_part=NAME +watchdog_us=T`` sets T for one test or part. With the first part's deadline cut to 2 us,
against the 400 us that the run set at time 0::

    [118.976 ns] directed/start_back_to_back: deadline set to 2.0 us from now
    BENCH FAIL directed/start_back_to_back: watchdog: directed/start_back_to_back did not finish within 2.0 us
      (at 2118.976 ns, clk cycle 2332)
    ci-bench-status-bad: exit 1 and BENCH FAIL at 2118 ns, as expected

The old loop was not run on this case.

Reset sweep
-----------

The reset runs placed a reset in every cycle of the first and last 24 ``clk`` cycles (10 ``hclk`` cycles for the
fabric and for both resets) of each command and in every fourth cycle between. ``+reset_sweep=full`` places one in
every cycle. Both sweeps pass.

.. list-table:: Reset trials and run time (Verilator at -O0, one core)
   :header-rows: 1

   * - run
     - offsets of read, fill, START, write
     - trials, normal sweep
     - trials, full sweep
     - time, normal (s)
     - time, full (s)
   * - ``reset_core +seed=3``
     - 61, 185, 73, 59 ``clk``
     - 240
     - 378
     - 20.1
     - 32.5
   * - ``reset_fabric +seed=4``
     - 25, 70, 29, 24 ``hclk``
     - 97
     - 148
     - 11.9
     - 18.8
   * - ``reset_both +seed=5``
     - 24, 69, 28, 23 ``hclk``
     - 96
     - 144
     - 8.8
     - 13.3

In the signoff command's build (Verilator at -O1) the twelve runs took 28.4 s at the top and 28.1 s at the
partition, about 10 s of it in the three reset runs. The full sweep takes those three to 15.4 s (table below),
which gives about 34 s of the 40 s budget. The full sweep therefore stays out of the twelve runs and runs in ``make
bench-reset-sweep``, which passes on the final bench::

    bench: pass test=reset_core,seed=3,reset_sweep=full exit 0     31779 ms  BENCH PASS
    bench: pass test=reset_fabric,seed=4,reset_sweep=full exit 0     18398 ms  BENCH PASS
    bench: pass test=reset_both,seed=5,reset_sweep=full exit 0     13003 ms  BENCH PASS
    bench: 3 passed, 0 failed

The first full sweep in the signoff command's build, before the fix below, failed in the core run::

    BENCH FAIL reset_core: edge_update0 accepted an update at the 1. clk edge after rst_n fell
      (at 23693.539 ns, clk cycle 26066)

``core_reset`` drops ``rst_n`` at a random point of a ``clk`` cycle in steps of 0.909 ps, rounded to the 1 ps time
step. One or two falls in 1,000 then land on a rising ``clk`` edge itself. The bench counts that edge as one after the
fall, while the ready that it samples at the edge can still be the one from before it, so an update taken at the
edge is judged as taken in reset. The failing edge rose at 23,693.085 ns, a whole number of periods from time 0, as
such an edge does. ``core_reset`` now moves a fall that lands within 1 ps of a rising edge 3 ps later, and the
message gives the fall time. The partition's sign-off run (section Coverage and mutants) built the bench with the
fix in the same way, and its binary, with the same command durations of 58, 185, 69 and 52 ``clk`` cycles and so
the same trials, passes the full sweep. Only
a fall within 1 ps of an edge is moved, so the failing trial was one of them, though its fall time was not printed.
The bench's own build runs other trials and passed the full sweep before and after the fix.

.. list-table:: Full sweep in the signoff command's build (-O1, ``+verilator+seed+1``)
   :header-rows: 1

   * - run
     - normal sweep (s)
     - full sweep (s)
   * - ``reset_core +seed=3``
     - 4.7
     - 7.9
   * - ``reset_fabric +seed=4``
     - 2.9
     - 4.4
   * - ``reset_both +seed=5``
     - 2.2
     - 3.1

Hand mutants of the mask order
------------------------------

Each mutant was made in a copy of the RTL in the build folder and run with ``+test=directed`` and ``+test=mbist``.
The RTL on main selects the write order with ``element[MBIST_DESCENDING]`` in both write phases of
``next_data``/``next_mask``, so "high_first stuck" replaces that condition in both places.

.. list-table::
   :header-rows: 1

   * - mutant
     - ``+test=mbist``
     - ``+test=directed``
   * - high-half-first condition stuck at 0 (every masked element writes the low half first)
     - pass
     - ``write-mask bit 45 (high half) stuck at 1 in every bank: fail bits 0x00000000000``, exit 1
   * - high-half-first condition stuck at 1 (every masked element writes the high half first)
     - pass
     - ``write-mask bit 21 (low half) stuck at 1 in every bank: fail bits 0x00000000000``, exit 1
   * - element 13 ``CHECKER | W0`` instead of ``CHECKER | R0`` (last read dropped)
     - pass
     - ``write-mask bit 45 (high half) stuck at 1 in every bank: fail bits 0x00000000000``, exit 1

Only ``mbist_mask`` catches them, as expected, because a fault-free march passes with either write order. A mutant
that drops the descending bit of element 12 was planned and not run.

Coverage and mutants
--------------------

Both levels ran ``signoff run signoff/NAME.toml --only design,bench,coverage,mutants -j 2`` on the RTL of commit
70aea02, each with its own ``--out`` folder in the build folder.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tomah_fc`` 1.1
     - ``tomah_fc`` 1.2
     - ``fc_partition`` 1.1
     - ``fc_partition`` 1.2
   * - verdict (these checks)
     - pass
     - pass
     - pass
     - pass
   * - twelve runs on RTL (s)
     - 21.7
     - 28.4
     - 23.6
     - 28.1
   * - lines (%)
     - 99.23
     - 99.23
     - 100.0
     - 100.0
   * - branches (%)
     - 99.51
     - 99.52
     - 100.0
     - 100.0
   * - mutants, all draws
     - 28 of 30
     - 28 of 30
     - 29 of 30
     - 29 of 30
   * - mutants, control
     - 19 of 20
     - 18 of 20
     - 20 of 20
     - 20 of 20

The top's run of 1.2 used the bench before the ``core_reset`` fix above, and the partition's run the bench with
it. The bench's last edits after that only wrapped long lines. The lines and branches that the top misses are the
same as in 1.1: an ``MBIST_START`` that arrives during a run (``fc_mbist_controller.sv``, the two ``start_now``
branches) and the ``test_mode`` arm of the reset synchronizer.

The top has four survivors. Two are in the engine's write-data logic, and no run can see either of them:

* Survivor 107, ``phase == PHASE_WRITE`` stuck at 1 in ``element[MBIST_MASKED] && phase == PHASE_WRITE``, loads the
  first write's data and mask into ``write_data`` and ``write_mask`` in the read cycle of a masked element, in
  which ``macro_write`` is 0. The next cycle loads them again from the real write phase. Only the macro's write
  pins change, and only while it does not write.
* Survivor 5, bit 2 of ``~background[31:0]`` stuck at 1 on the descending element's first write, changes a bit of
  the half that this write masks out. A fault-free macro ignores it. A low-half mask bit stuck at 1 takes it, but
  the second write of the same word writes the low half again under its own mask, so the array ends the same. A
  low-half bit stuck at 0 never takes it. The fail bits are one per macro, so no fault that the package can
  inject tells the mutant from the design.

The other two, ``done_expected`` in ``fc_spine_sequencer`` and ``data_valid`` stuck at 1 in ``fc_bank``, are
outside the release's change and were not looked into in this run. The partition has one survivor, the scan
enable of a bank's read clock gate stuck at 0, which shows only in scan shift, also outside this change.

BIST run length
---------------

``+test=mbist`` prints ``FIGURE bist_cycles`` (``test_mbist`` in ``tb/tomah_fc_tb.sv``), counted from the end of
the core reset to ``mbist_done``, and fails at 20,000 cycles or more. Release 1.1's engine and controller gave
3,112 cycles, and release 1.2 gives 3,508 in the bench's own build and 3,509 in the signoff command's bench check,
against the limit of 20,000. Why the two builds differ by one cycle was not looked into.
