Sign-off correlation and the first ECO
======================================

Full sign-off of the routed partition
-------------------------------------

The first complete ``signoff run`` of the partition ran on the final layout of run P10 (``-j 6``, 31 minutes). Its
verdict::

    SIGNOFF FAIL fc_partition (not signed off): 21 passed; failed: rtl, ir, slack, clocks, electrical, record;
    open: structure

DRC, LVS, equivalence, crossings, gate simulation, power, mutants and routing passed. With ``test_mode`` listed as
an unread input (the partition takes its reset from the spine's synchronizer), the recorded run
(``signoff run -j 6 --record``, 39 minutes) read::

    SIGNOFF FAIL fc_partition (not signed off): 22 passed; failed: rtl, ir, slack, clocks, electrical

The misses, in the tool's lines:

.. code-block:: text

    fail slew/func/SS: 43 pins over; worst g_bank[4].u_bank/u_ram.u_write_gate.u_cell/GCLK 0.4664 ns (at most 0.32)
    fail port_buffers: 8 ports meet logic with no buffer or pad between: maint_valid, mbist_command_valid, ...
    fail setup/func/SS: -0.089861 ns (at least 0), g_bank[0].u_bank/data_value[0]$_DFFE_PP_/QN to
         g_bank[0].u_bank/result_data[62]$_DFFE_PP_/D; 254 of 18172 endpoints miss, by 5.258 ns in all
    fail hold/func/FF: -0.00879 ns (at least 0), ... 41 of 18172 endpoints miss
    fail port_skew/func/SS/clk: 0.051191 ns (at most 0.04545), ... 88 of 913 port registers over
    fail slew/func/TT: 154.16 ps (at most 60), g_bank[3].u_bank/address_value[21]$_DFFE_PP_/CLK; 44 of 8214 pins over
    fail drop/VDD: 1.208 % (at most 1), 8.46 mV at clkbuf_2_2_0_clk (61.506, 106.65)
    fail registers: 256 of 8498 registers' next states differ from the RTL: g_frontier[0].u_frontier.dirty_mask[1][0], ...

Flow against sign-off
---------------------

The flow had read setup -0.6 ps at SS on the routed partition, and sign-off -89.9 ps on the same database. The flow
extracted the routed wires but never handed the result to the timer, so the routed layouts were timed by their pin
loads alone (the launch flop's output net above: 1.08 fF in the flow, 13.98 fF at sign-off). The stages and the
views now write the extraction to a SPEF and read it back, with the platform's cut resistances, which the
technology LEF leaves out. On the final database of run P10 the flow then reads what sign-off reads:

.. list-table::
   :header-rows: 1

   * - timing of the P10 layout at SS
     - setup WNS (ps)
     - setup TNS (ps)
   * - flow, before
     - -0.6
     - -0.6
   * - flow, extraction through a SPEF
     - -89.9
     - -5,258.6
   * - sign-off
     - -89.9
     - -5,258

Every slack after detailed routing in earlier records (P10, T7) was read this way and does not stand. The views of
a routed partition had the same fault. Global-routing figures (P9, T6) rest on the router's estimates and are not
affected.

The registers check
-------------------

Synthesis widened the 16 x 64-bit ``dirty_mask`` store of each frontier by a factor of eight and mapped it to two
512-bit rows, named ``dirty_mask[0]`` and ``dirty_mask[1]``. Row 1, bit 64k+b holds RTL word 8+k, bit b. The check
pairs registers by name, so it compared netlist row 1 (word 8) with RTL word 1, and left the real word 1 with no
partner. The write-back register and 56 undecided points follow from those two. A simulation of ``fc_frontier``
against its synthesized netlist (2 seeds, 20,000 cycles each) matched every output and every ``dirty_mask`` bit
under the row mapping, and missed 61,000 bits when compared by name. Running ``memory -nowiden`` in synthesis keeps
the RTL's names (tried on ``fc_frontier`` alone, with the same 1,246 flops). It takes a new synthesis and layout of
the partition, so this pass leaves the miss open.

The same reading found 112 bank registers that drive nothing (``set_bit[1:0]``, ``result_low``, ``data_low``,
``address_low`` and the bank bits of the queue entries), kept because each bank keeps its hierarchy. Removing them
is an RTL change.

The ECO stage
-------------

The new ``eco`` stage runs the level's changes on the filled final database, legalizes only new and resized cells,
takes the wires off the nets whose pins changed, routes them again and fills the rows. Its first try extracted the
routed wires in the same session, which takes the router's patches off every wire. The detailed router then found
676,171 markers a third of the way through its first pass and was stopped. The stage now reads the final stage's
SPEF instead; on the same changes the router found 1,534 markers at the same point.

The GDS of the top
------------------

The stream read the partition's LEF by a relative path, which the DEF reader takes from the DEF's folder. It found
no LEF, drew a dummy and placed the mirrored partitions by their DEF origin, so sign-off's LVS found u_partition1
to 3 away from their places. The stream now takes absolute paths and stops on a missing file.

The top, routed again (run T10)
-------------------------------

The top was placed, balanced and routed again against the views of the routed partition, with port buffers after
the chains are stitched, one tie cell for each tied pin, removal timing of the resets in the flow mode and the
clock delay buffers named apart from their nets. The clock stage needed four delay buffers ahead of the spine's
root, which left both sides at 496 ps. Detailed routing ended with no marker in 91 minutes at 6 threads. The
final stage's own report read setup -29.1 ps at SS, while the route and ECO stages read +14.0 ps from the same
extraction; the cause of that difference is not known. The ECO stage made no change.

Sign-off on it (``signoff run -j 8 --record``, 64 minutes, most of them in DRC on 186 of 930 windows)::

    SIGNOFF FAIL tomah_fc (not signed off): 20 passed; failed: structure, crossings, macros, lvs, parasitics,
    slack, clocks, electrical, levels

Macros, LVS, parasitics and electrical failed only on rows of the pending list that nothing failed under any
more, and levels fails while the partition's own run does. The run cleared the misses of the first run at this level: parasitics,
the reset synchronizers' slew, removal in the shift mode, LVS of the mirrored partitions and the partition LEF.
The structure and crossings checks first failed on ports and crossings that the configuration did not list. With
the queue's constant bits, the reserved update bits, ``ahb_htrans[0]`` and eight crossing entries listed, both pass
(``signoff run --only structure,crossings``). What still fails:

.. code-block:: text

    fail output_setup/func/SS: -0.040846 ns (at least 0), u_partition2/scan_out[7] to scan_out[33]; 11 of 333 endpoints miss
    fail hold/func/FF: -0.004607 ns (at least 0), scan_in[49] to u_partition3/scan_in[10]; 2 of 10129 endpoints miss
    fail slew/func/TT: 72.878 ps (at most 60), u_spine.crossbar_data[169]$_DFFE_PP_/CLK; 12 of 4745 pins over

The scan outputs are timed at the core period in the functional mode, while the flow mode had them timed for hold
only from global routing on, so repair never saw them.

Flat timing and the own checks
------------------------------

``make check-flat-timing`` read both sign-off netlists and their extractions, the partition's once for each of
the four instances:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - func SS
     - -35
     - -45
     - -5,381
   * - func FF
     - +123
     - -40
     - -26,551
   * - shift SS
     - +486
     - +25
     - 0
   * - shift FF
     - +672
     - -8
     - -58
   * - bist SS
     - -35
     - -45
     - -5,381
   * - bist FF
     - +123
     - -40
     - -26,551

The worst hold paths lie inside the partitions, from a bank's result register to its register file's write data
(-40 ps at FF, against -8.8 ps in the partition's own run). The partition is timed alone with its clock port
driven by the SDC's driving cell; flat, the top's trunk drives each pair of partitions, and the register files'
gated clocks and the banks' flops then see the edge differently. The partition's constraints or the trunk must
give the edge that the partition was built for.

The scan shift simulation passed on the routed netlists of both levels (61 chains, 64 bits through each). The
floorplan check on the final partition and the top passed 13 items and failed the partition's utilization
(61.1% against 54%). Its routed-layer and keep-out items had never read routed wires, and stopped on them; they now
walk each wire's paths, and a probe box in the spine found 6,127 segments. The SLVT share is 7.8% in the partition
and 4.3% at the top.
