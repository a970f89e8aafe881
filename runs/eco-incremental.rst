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
