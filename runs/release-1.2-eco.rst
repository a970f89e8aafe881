Release 1.2: the functional ECO of the masked BIST element
==========================================================

Release 1.2 changes the BIST engine in ``fc_partition`` and the controller in the spine so that a write-mask bit
stuck at 1 in the upper half is detected (specification, section Memory BIST). The RTL change reaches release 1.1's
signed layouts by a functional ECO at each level instead of a new implementation. This record covers the ECO's
start, the patch, its placement and routing, and the trial runs that decided the flow. The bench work is in the
record Release 1.2 bench.

Start layouts
-------------

``make start-1.1`` builds release 1.1's layouts with release 1.1's own flow, from commit 03dd2b6, in a work tree
inside the build folder (``build/start-1.1/src``), at 14 threads as P15 and T17 were built. The call then compares
the DEF and netlist of both levels after their swap stages with the checksums of P15 and T17 in
``flow/start-1.1/layouts.sha256``, and stops when one differs or when the checkout lacks the commit. The ECO stages
read nothing else of the start. The trial runs below read the build folder of release 1.1's own build, whose
layouts are P15's and T17's.

Finding the change
------------------

No tool computes the patch, so ``flow/lib/function_patch.py`` compares the start's synthesis with a synthesis of
release 1.2's RTL by the same script. Both netlists are driven with the same 8,192 random patterns at every
register output, port and macro output, each pattern keyed by the register's or the net's name, and a register
whose data input takes other values in the new netlist has changed. Registers that synthesis left unnamed are
matched in their order. At each level exactly the registers that the RTL change touches came out:

.. list-table::
   :header-rows: 1

   * - level
     - registers compared
     - registers changed
   * - ``fc_partition`` (engine only)
     - 59
     - ``write_data[0]``, ``[1]``, ``[32]``, ``[33]`` and ``write_mask[0]``, ``[32]`` (synthesis merges the 64
       bits of each into these)
   * - ``tomah_fc``
     - 4,745
     - the controller's ``element[0]``, ``element[1]``, ``settle_count[0]``, ``settle_count[1]``,
       ``state[2]``, ``state[3]`` and its command register, which synthesis merges with the spine's
       ``mbist_command_south[0]``, ``[2]``, ``[3]``, ``[6]``

A structural comparison of the cones had first been tried. It served the partition, whose engine synthesis keeps
its own module, but at the top, which synthesis flattens, ABC restructured logic far from the change and 866
registers' cones differed in structure.

The patch copies each changed register's new fan-in cone from the new synthesis, cell by cell, down to nets whose
values the start already has: such a net is taken from the layout by its driving pin. The new synthesis puts
``write_mask[0]`` and ``write_mask[32]`` behind the engine's clock gate, where release 1.1 kept them on the free
clock. A patch cannot move a register to another clock, so each keeps its clock and gets a hold path in its data
(``OAI22`` and an inverter, from the gate's enable and its own ``QN``), which sign-off's equivalence proves against
the gated register. Buffers that stood in front of a changed register alone, hold buffers most of all, keep their
places and take the new cone at their input.

Partition trial on P15 (run P16)
--------------------------------

P16 ran the function stage on P15's layout at 4 threads, with the flow that commit a8159ca then took in, the clock
wires free. The patch added 17 cells and removed 8, whose outputs the new cones left without loads:

.. code-block:: text

    patch: 6 of 59 registers take new values: write_data[0] write_data[1] write_data[32] write_data[33]
      write_mask[0] write_mask[32]
    patch: 6 registers patched, 17 cells copied, 9 nets taken from the layout
    function: 17 cells added, 8 removed
    eco: 33 nets to route again
    eco: 0 router violations
    function: 33 nets routed in 41 min

The router met 37 markers in its first pass, 14 after the second and none after the third. The swap stage that
follows found nothing to change (``vt: 0 swaps``). Sign-off on P16, with the frozen comparison against P15's DEF:

.. code-block:: text

    PASS  frozen       7 of 7 items passed, 130 s
            note: placement: frozen.except allows 8 changes
    PASS  equiv        6 of 6 items passed, 164 s
    PASS  rtl          6 of 6 items passed, 391 s
    PASS  slack        54 of 54 items passed, 491 s
    PASS  clocks       15 of 15 items passed, 883 s
    figures: setup_slack_ns=0.007245 hold_slack_ns=0.003593
    cells_added=17 cells_removed=8 cells_resized=0 cells_moved=0 nets_rerouted=340

.. list-table:: P15 against P16 at sign-off
   :header-rows: 1

   * - figure
     - P15
     - P16
   * - setup at SS
     - +7.3 ps
     - +7.2 ps
   * - hold at FF
     - +3.6 ps
     - +3.6 ps
   * - cells added, removed, resized, moved
     - 
     - 17, 8, 0, 0
   * - nets rerouted (sign-off's count)
     - 
     - 340

Sign-off counts 340 nets rerouted against the 33 that the stage routed: the stage also takes the tree's non-default
rule off the 297 nets that keep their wires, as release 1.1's ECO stage does (runs/eco-incremental.rst), which
changes how their routes are written. A digest of every clock net's wire shapes, compared between P15 and P16,
differs on one net of 1,323, ``clknet_leaf_25_clk_regs``, the leaf net of ``write_mask[32]`` beside the patch,
which the router's repair passes laid again. The frozen comparison's clock tree (cells, places and sinks) is
unchanged. The views written from P16 differ from P15's by the partition clock pin's capacitance (12.7834 against
12.7613 fF at SS) and arcs moved by hundredths of a picosecond.

The first frozen comparison stopped because the configuration named the die monitor's model but no LEF, which the
comparison reads for every macro; the partition's configuration now names the monitor's views.

Holding the clock wires
-----------------------

The plan holds every clock net's wires during the top's ECO route (DR24). Two ways were tried on P15 and T17 at 4
threads, and neither served:

.. list-table::
   :header-rows: 1

   * - held as
     - what happened
   * - special wires of the clock nets, the nets marked special
     - The router first stopped with DRT-0218 on the nets' global-route guides; with the guides cleared it met 226
       markers in its first pass on P15 (93 end-of-line keep-out on M3, 57 on M6) and still 203 part-way through the
       second, most on the held rectangles themselves, which it checks one by one and cannot move.
   * - routing obstructions of the wire shapes and via boxes, the nets marked special
     - On T17 the first pass met 111 markers (30 corner spacing on M4, 39 end-of-line keep-out), 1 after the second
       pass and none after the third, and then the router stopped on signal 11 in
       ``drt::io::Writer::updateDbAccessPoints`` while writing back its pin access points. On P15 the first pass
       met 294.

The function stage therefore routes with the clock wires free, names the clock nets whose wire shapes changed, and
the top's stage measures the port-register skew on its own extraction and stops above 45.45 ps. On T17 that
measure reads 45.33 ps at SS from ``u_spine.g_transport[0].u_transport.mbist_command_in[0]``, as sign-off does,
over 1,116 registers (sign-off: 1,115); at TT and FF it reads 28.68 and 20.35 ps against sign-off's 29.05 and
20.56 ps. The registers are those that meet a port through logic with ``scan_en`` and ``test_mode`` at 0, the
scan inputs left out, since the functional mode makes them false paths; with ``scan_en`` free the measure read
50.16 ps over 4,492 registers, which is sign-off's shift-mode figure, whose limit is 500 ps.

Two trial runs of the top's ECO (T18) were ended by the machine's memory limit while release 1.1's own top routed
beside them, and one crashed in the ECO script's removal of dead gates, which read a net that it had already
destroyed; the script now keeps the names of the nets to visit and looks each one up again.

Release build: partition (run P17)
----------------------------------

The release build folder started empty. ``make start-1.1`` rebuilt release 1.1 in it at 14 threads, from 19:22 to
23:27 UTC (the partition's stages and views by 21:53), and its last lines read::

    start: fc_partition/swap.def: OK
    start: fc_partition/swap.v: OK
    start: tomah_fc/swap.def: OK
    start: tomah_fc/swap.v: OK
    start: release 1.1's layouts at 03dd2b62d8e7b600c2445c894955e744d7d867f8 equal P15's and T17's

``make eco-partition`` and the partition's ECO views then ran at 8 threads, the synthesis at commit a8159ca and the
later stages at commit 79d6c9a (each stage's commit, time and threads are in ``build/eco/fc_partition/stages.txt``).
The function stage took 31 minutes:

.. code-block:: text

    patch: 6 of 59 registers take new values: write_data[0] write_data[1] write_data[32] write_data[33]
      write_mask[0] write_mask[32]
    function: 0 buffers in front of the changed registers kept
    function: 17 cells added, 8 removed
    eco: 33 nets to route again
    eco: 0 router violations
    function: 33 nets routed in 27 min
    function: 1 of 1323 clock nets laid again: clknet_leaf_25_clk_regs

The router's passes met 37, 3, 5 and 0 markers. The swap stage changed no cell. ``signoff run
signoff/fc_partition.toml -j 8 --record`` on the ECO layout (34 minutes):

.. code-block:: text

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 15 (all): rtl/fc_clock_gate.sv:10: g_bank[0].u_bank.u_ram.u_read_gate.scan_en stuck at 0
    figures: bench_bist_cycles=3509 cell_area_um2=6718.5 setup_slack_ns=0.007245 hold_slack_ns=0.003593
    SIGNOFF PASS fc_partition: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: P15 against P17 at sign-off
   :header-rows: 1

   * - figure
     - P15 (release 1.1)
     - P17 (release 1.2)
   * - setup at SS / FF
     - +7.3 ps / not in the records
     - +7.2 ps / +153.8 ps
   * - hold at SS / FF
     - not in the records / +3.6 ps
     - +22.7 ps / +3.6 ps
   * - port-register skew at SS
     - 32.8 ps
     - 32.8 ps (904 registers)
   * - static IR drop, VDD
     - 0.299%
     - 0.299%
   * - cell area
     - 6,717.6 um2
     - 6,718.5 um2
   * - cells added, removed, resized, moved; nets rerouted
     - 
     - 17, 8, 0, 0; 340

Release build: top (run T19)
----------------------------

The top's ECO ran on T17's layout in the release build, with the views of P17, at 8 threads: synthesis and the
function stage at commit 79d6c9a with the hand-off script changed in the working tree, the swap stage and the GDS
at commit 0ccf783 (``build/eco/tomah_fc/stages.txt``). The function stage took 21 minutes:

.. code-block:: text

    function: start: port-register skew at ss 45.33 ps of 45.45 ps,
      u_spine.g_transport[0].u_transport.mbist_command_in[0]$_DFFE_PP_, 1116 registers
    patch: 10 of 4745 registers take new values: u_spine.mbist_command_south[0] u_spine.mbist_command_south[2]
      u_spine.mbist_command_south[3] u_spine.mbist_command_south[6] u_spine.u_mbist.element[0]
      u_spine.u_mbist.element[1] u_spine.u_mbist.settle_count[0] u_spine.u_mbist.settle_count[1]
      u_spine.u_mbist.state[2] u_spine.u_mbist.state[3]
    patch: 10 registers patched, 39 cells copied, 30 nets taken from the layout
    function: u_spine.mbist_command_south[0]$_DFFE_PP_/D takes eco12_net_2 at hold6076/A, in place of _00000_
    function: 7 buffers in front of the changed registers kept
    function: 39 cells added, 33 removed
    eco: 87 nets to route again
    eco: 0 router violations
    function: 87 nets routed in 16 min
    function: 0 of 694 clock nets laid again:
    function: routed: port-register skew at ss 42.24 ps of 45.45 ps,
      u_spine.g_transport[0].u_transport.mbist_command_in[0]$_DFFE_PP_, 1116 registers

The router's passes met 98, 9, 1 and 0 markers, and no clock net's wire shapes changed. Three of the command
register's bits kept their hold buffers (``hold6076``, ``hold7588``, ``hold7639``) and four more buffers in front
of the changed registers stayed. Three hold buffers deeper in the old cones (``hold4834``, ``hold6075``,
``hold7638``) lost their loads and were removed with the 30 gates; the top's configuration lists all 33 under the
frozen comparison's exceptions. The stage's own skew measure fell from 45.33 to 42.24 ps at SS on its new
extraction, read with P17's views in both cases; sign-off's figure follows below. The swap stage changed no cell
(``vt: 0 swaps``), with hold at FF +0.4 ps on the flow's constraints.

Sign-off of T19, and the top's patch corrected
-----------------------------------------------

The top's sign-off (``signoff run signoff/tomah_fc.toml -j 8 --record``) first read the frozen configuration
against T17's DEF and failed the outline, since the DEF's core is the rows' bounding box (0.54 um short at both
ends); against T17's database the frozen comparison passes (``--only frozen``: 39 cells added, 33 removed, none
resized or moved, 120 nets rerouted). The full run failed equivalence and gate simulation:

.. code-block:: text

    FAIL  equiv        5 of 6 items passed, 1378 s
            fail registers: 5 of 4745 registers' next states differ from the synthesised netlist:
              u_spine.u_mbist.element[0], u_spine.u_mbist.element[1], u_spine.u_mbist.settle_count[0],
              u_spine.u_mbist.settle_count[1], u_spine.u_mbist.state[3]
    FAIL  gatesim      21 of 24 items passed, 1976 s
            fail final/test=mbist: fails from seed1, seed2, seed3, ones: BENCH FAIL mbist: mbist_done not set
              40,000 cycles after the core reset ended

Its slack, clocks, electrical, IR, power, placement and routing checks passed. The patch had taken three nets from
the layout because their values equalled those of the new cones on all 8,192 random patterns, but the controller's
last transitions need all four partitions' done bits and the last element number at once, a case that random
patterns reach about once in 65,000, so the nets were not equal there and the march never ended. The same
comparison of T19's netlist against the new synthesis found no difference on random patterns, and the check at
sign-off found five.

``flow/lib/function_patch.py`` now takes a net from the layout only when it is proved equal over every value of
its cone's inputs (at most 20 of them), and a named register whose random values agree is patched unless it is
proved unchanged in the same way. On the start, the partition's patch comes out the same (no match rested on
random values alone), and the top's grows to 12 registers and 44 cells, with the 3 nets copied instead of taken.
The top's ECO has not run again with it.

Own checks on the first release build
-------------------------------------

These ran on P17 and T19's layouts and on the ECO's syntheses, outside ``make signoff``; T19's layout is to be
replaced, so the top's figures will be read again on the closing build. Flat timing and the scan shift, which read
both levels' sign-off runs, have not run.

.. code-block:: text

    PASS  partition:utilization  53.3% of 18298 um2 (routed, 53% to 54%)
    PASS  top:scan_chains  9 chains, longest 569 flops (at most 700), 4741 scan flops
    14 passed, 0 failed                                   (make check-floorplan, --routed)
    PASS build/eco/fc_partition/swap.v: ... of 45916 cells, 8.9% SLVT (limit 28.0%)
    PASS build/eco/tomah_fc/swap.v: ... of 21641 cells, 5.2% SLVT (limit 28.0%)
    PASS netlist: every control output known from the first edge after reset
    3 passed, 0 failed                                    (make check-reset-x on the ECO's syntheses)
    maximum latency 8 cycles, minimum 8, over 256 updates (limit 10)
    bench: pass test=reset_core,seed=3,reset_sweep=full exit 0     45077 ms  BENCH PASS
    bench: pass test=reset_fabric,seed=4,reset_sweep=full exit 0     23075 ms  BENCH PASS
    bench: pass test=reset_both,seed=5,reset_sweep=full exit 0     14524 ms  BENCH PASS

The first ``make check-reset-x`` failed its two netlist cases, since it read main's own syntheses, which the release
build does not make; it now takes its netlists from the call, and ``make signoff`` names the ECO's.
