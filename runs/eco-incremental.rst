Incremental routing in the ECO stage
====================================

The ECO stage routed only with every net laid again (3 h 18 min on run P12), because routing only the changed nets
had stopped on scan-enable pins without an access point (DRT-1231) on nets that no change touched. The stage then
changed flavours of cells in place, and the first explanation was that a changed master made the router pick new
access points for that cell and its row neighbours. This record tests that explanation.

Trial
-----

The ECO stage at commit 2bdad9a ran on P12's final layout in a scratch build folder, with 8 threads. It adds only
slew buffers (``eco_buffer_slew_pins``), makes no flavour swap, and compares full master names, so every net whose
cells changed in any way is routed again and every other net keeps its wires::

    eco: 9 nets buffered for slew
    eco: 18 nets to route again

The detailed router still stopped on the same pins as before, one at a time, and the stage took each such pin's net
off and started again::

    [ERROR DRT-1231] Pin g_frontier\[0\].u_frontier/dirty_mask\[14\]\[61\]$_DFFE_PP_/SE does not have access point
    eco: pin g_frontier\[0\].u_frontier/dirty_mask\[14\]\[61\]$_DFFE_PP_/SE has no access point; net g_frontier\[0\].u_frontier/net1413 loses its wires
    [ERROR DRT-1231] Pin g_frontier\[1\].u_frontier/u_ram.write_data\[20\]$_DFFE_PP_/SE does not have access point

Neither flop changed, moved or lies near a new buffer (both are ``SDFHx1_ASAP7_75t_L`` in MX, in rows of the
frontier blocks, and the buffers were placed in the banks and at the lane inputs). So the flavour swaps are not
the cause. Each attempt spends about 6 minutes in pin access and then works through the whole die in the first
pass, at 11 to 21 GB. The third attempt ended its first pass with 1,943 markers and had 1,815 at 60% of its second
pass when the trial was stopped, after 1 h 50 min, to free the machine for run P13's detailed routing.

What it shows
-------------

- The router's first pass treats every net that has a global-route guide as a net to route, and the stage's
  incremental global route keeps guides for all of them (506,195 guides read on P12), so the first pass costs as
  much as a full one and lays new wires beside the kept ones.
- The pins without an access point are SE pins of scan flops whose SE pin shape reaches M2 inside the cell. Their
  kept wires were routed when every net was new; the cause on the router's side was not found.
- The stage keeps its retry on DRT-1231, and a level may still set ``::eco_reroute_all`` to route every net again.
  The partition's ECO no longer sets it: it routes only the changed nets, with the retry, and routes nothing when
  no net changes, which is the aim of the slew margin before routing (runs/slew-margin.rst).

Not done: the trial did not reach its end, so the markers after its last pass and its slack are unknown.

The top's ECO on T14 (run T15)
------------------------------

Run T15's ECO stage (commit 8fb976a before its last change, 8 threads) added one repeater to T14's final layout and
took the wires off only its two nets. The router's first pass ended with 604 markers and its second with 569, all
metal spacing on M1 and M2, and the third stopped on an untouched pin::

    eco: 2 nets to route again
    [INFO DRT-0199]   Number of violations = 569.
    Viol/Layer          M1     M2
    Metal Spacing      221    348
    [ERROR DRT-1231] Pin u_spine.crossbar_data\[297\]$_DFFE_PP_/SE does not have access point

The run was stopped, and two probes then ran on T14's final layout in a scratch session, with no change at all:
fillers removed, an incremental global route and one pass of the detailed router with its marker report.

.. list-table::
   :header-rows: 1

   * - probe
     - threads
     - markers after the first pass
   * - final layout as saved
     - 6
     - 569 (221 on M1, 348 on M2)
   * - the same, with the non-default rule taken off all 197 nets that carry one
     - 4
     - 0

All 569 markers lie in the spine (x from 136.9 to 193.1 um). 474 are between a net and a supply rail, and 184 of
the 228 nets that they name carry the tree's non-default rule ``CTS_NDR_0`` (double spacing); most of the others are
their neighbours. The marked shapes are the tapered ends of the clock wires at their pins, which the router lays
at default width and spacing in the session that routes them, but holds to the rule's spacing when it reads the
saved wires back. Sign-off's routing check holds such nets to the LEF's spacing (its note reads "nets with a
non-default rule were held to the LEF's spacing, not to that rule's"), and its DRC of the GDS passes on the
windows that the deck draws.

So the incremental route's markers come from rereading the routed database, not from the change, and DRT-1231 on
an untouched pin followed them. Taking the rule off the nets that keep their wires, before the ECO's detailed
route, should let the stage route only the changed nets. That change to the ECO stage has not been made: it would
rerun the top's ECO, swap and sign-off after the closing sign-off, so T15's ECO routes every net again (58 min,
0 markers), as ``flow/tomah_fc/eco.tcl`` says. Whether the fix also mends P12's DRT-1231 in the partition was not
tried.
