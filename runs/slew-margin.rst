Slew margin before routing
==========================

Run P12's final layout had 29 pins over the 320 ps slew limit at SS, although its global-route stage had repaired
slew to none. The swap stage took them down to one, which only a buffer mends, and buffers need routing. This record
compares the two readings of the same pins and sets the margin that the repairs before routing now keep.

Estimate against extraction
---------------------------

Two OpenROAD sessions on P12's databases at commit d18e7ac, with the flow's libraries and constraints and a design
limit of 240 ps so that the pins near the limit are listed: ``groute.odb`` timed by ``estimate_parasitics
-global_routing``, and ``final.odb`` timed by its extraction (``final.spef``). Pins over the limits::

    groute:  violations before: 0      violations at 240: 217
    final:   violations before: 29     violations at 240: 424

On the 183 pins that both list, extraction reads a median of 5.6% and at most 17.0% more slew than the global-route
estimate (at least 15% less on a few). Every one of the 29 pins over 320 ps after routing read between 286 and
320 ps on the global routes:

.. list-table::
   :header-rows: 1

   * - pin
     - global route (ps)
     - extracted (ps)
   * - ``g_bank[1].u_bank/_1132_/A``
     - 319.7
     - 363.7
   * - ``g_bank[5].u_bank/u_compute/_1225_/A2``
     - 309.1
     - 346.6
   * - ``g_bank[1].u_bank/u_queue/hold14090/A``
     - 302.7
     - 340.8
   * - ``u_maint/_1573_/A1``
     - 302.4
     - 338.1
   * - ``place6304/A``
     - 286.0
     - 328.7
   * - ``g_bank[5].u_bank/_0867_/Y``
     - 301.4
     - 322.6

Fix
---

``repair_design`` at placement and at global routing now takes ``-slew_margin`` and ``-cap_margin`` of 20% in the
partition (``slew_margin_percent`` in ``flow/fc_partition/place.tcl``), which puts every one of the 29 pins inside
its repair limit of 256 ps. The long nets among them, such as the 48 um wire from ``set_bit[5]`` to ``_1132_/A``,
are then buffered at placement instead of after routing. The top keeps no margin: its sign-off had no slew miss.

Result
------

Run P13 repaired with the margin at placement and global routing. On its routed and filled layout, timed by the
flow's extraction at SS, TT and FF, the ECO stage found no pin over its slew limit, so it added nothing and routed
nothing (``flow/fc_partition/eco.tcl``)::

    eco: 0 ports buffered
    eco: 0 nets buffered for slew
    eco: 0 nets to route again

.. list-table::
   :header-rows: 1

   * - figure
     - P12
     - P13
   * - pins over 320 ps on the final layout, flow extraction, SS
     - 29
     - 0
   * - cell area after global routing (um2)
     - 7,152
     - 6,741

Sign-off has not read P13's slews yet.
