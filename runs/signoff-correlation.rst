Sign-off correlation and the first ECO
======================================

Full sign-off of the routed partition
-------------------------------------

The first complete ``signoff run`` of the partition ran on the final layout of run P10 (``-j 6``, 31 minutes). Its
verdict::

    SIGNOFF FAIL fc_partition (not signed off): 21 passed; failed: rtl, ir, slack, clocks, electrical, record;
    open: structure

DRC, LVS, equivalence, crossings, gate simulation, power, mutants and routing passed. The misses, in the tool's
lines:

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
