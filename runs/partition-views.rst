Partition timing views against flat timing
==========================================

The top is signed off with each ``fc_partition`` instance timed by its Liberty view, which ``flow/lib/views.tcl``
writes from the routed partition (``build/fc_partition/swap.odb``) in one OpenROAD session a corner. On the views
of the swap stage the top read setup +0.88 ps at SS and hold +6.4 ps at FF, while flat timing of both netlists
with both extractions (``scripts/flat_timing.tcl``) read setup -53.8 ps and hold -3.3 ps. A view must be at least
as pessimistic as flat timing. This record compares the two on the worst paths that cross the partition boundary,
names the causes, and gives the figures of the views that ``flow/lib/views.tcl`` now writes.

How the paths were read
-----------------------

Every figure below comes from the committed constraints of the ``func`` mode (the ``bist`` mode gives the same
boundary paths), setup at SS and hold at FF.

- Flat: ``scripts/flat_timing.tcl`` with ``FLAT_BUILD=build/h_views/flat`` and ``FLAT_ANALYSIS="func SS"`` (or
  ``FF``), the session kept open for ``report_checks -format full_clock_expanded`` on the listed paths. Its
  overall result equals the check's own: ``RESULT func SS slacks -0.054 -0.246 0.018 0.000``.
- Hierarchical: a scratch ``sta`` script with the top's netlist and SPEF from ``build/signoff/tomah_fc`` (layout
  ``final.v``, ``parasitics/CORNER.spef``), the standard cells, register files and ``die_monitor`` of the corner,
  the partition view of the corner and ``constraints/tomah_fc/func.sdc``, clocks propagated, on-chip variation, as
  sign-off loads them. On the views of the swap stage this session reads what sign-off read: setup +0.43 ps at SS
  (sign-off +0.88 ps, because ``at_mean_arrival`` picks another spine register of almost the same latency) and hold
  +6.436 ps at FF.
- Partition alone: ``flow/lib/views.tcl`` itself and OpenROAD sessions that load the partition as it does, to
  read the internal paths and to write trial models.

Causes
------

**Derates left out of the input constraints.** ``write_timing_model`` times the block without the SDC's
``set_timing_derate``: a model written after ``unset_timing_derate`` is identical to one written with the 5% and
10% derates set. The top applies its own derates to the view's delay arcs, but not to a setup or hold constraint,
so the block's internal derates were lost at every input. At ``lane0_data[29]`` of the fast view the hold
constraint was 105.27 ps. The block's own session reads a late clock latency of 172.2 ps to
``u_lane0/store[5][29]``, an early data path of 58.7 ps and a hold time of 3.0 ps, so 116.6 ps; the same figures
taken back to nominal give the view's 105.2 ps. At the scan input ``scan_in[4]`` of the slow view the derates alone
move the setup constraint from -70.4 to -48.8 ps.

**Clock-to-output arcs derated twice.** The view of the swap stage was written after a derated ``report_checks``,
and its clock-to-output arcs came out about 6% slower than a model written before any search
(``queue_data[62]`` of the fast view: 220.19 ps against 207.31 ps at 1.44 fF). The top then derates the macro's arc
as a cell of its own, by 0.95 for hold and 1.05 for setup. From the clock pin of ``u_partition0`` to
``queue_data[62]`` the top read 208.6 ps through the view, and flat timing reads 191.1 ps. Through ``scan_out[3]`` of
``u_partition2`` the first top buffer was reached 14.6 ps later through the view than in flat timing.

**Ideal boundary slews.** The model was written with no driver at any input, so every internal first stage saw an
ideal edge, and with an ideal clock edge at ``clk``. At the top the partition pins see the top's own edges: the
clock arrives with 31 ps of slew at FF and 44 ps at SS, and the scan inputs with up to 493 ps
(``u_partition0/scan_in[3]``) because the top drives them through ``BUFx2`` cells over long nets. On the scan path
into ``u_partition2`` the first buffer inside the partition took 65.9 ps at the pin's slew of 165.5 ps. The derated
setup constraint at ``scan_in[4]`` is -48.8 ps at an ideal edge and -4.4 ps at that slew, so the ideal edge was
44 ps optimistic there. An ideal clock edge is optimistic for hold into the partition (4.2 ps on the lane store
above).

**Port budgets referenced to a different mean.** This one is outside the view. ``at_mean_arrival`` measures the
mean clock arrival over the registers that the session sees. In the flat session those include the partitions'
registers, and the reference register at SS is ``u_partition0/g_bank[7].u_bank/history2_data[42]`` at 396.9 ps;
with the views the partitions' registers are hidden and the reference is a spine register at 358.2 ps. Every top
port's budget therefore sits 38.7 ps later at SS in flat timing (30.6 ps for the early reference at FF, 213.4
against 182.8 ps), which makes input setup (the scan inputs into the partitions' SI pins) worse and output setup and
input hold better by that amount. Of the 96.6 ps between the two readings of
``scan_in[30]``, 38.7 ps are this offset and 58 ps were the view.

**Mode.** The views are written from the flow mode's SDC (``scan_en``, ``test_mode`` and ``mbist_mode`` free).
Sign-off takes one view a corner for all three modes, and the flow mode's paths contain each mode's, so this mode
was kept. It causes none of the differences above, because a scan flop's SI arcs stay timed with ``scan_en`` at 0.

Change
------

``flow/lib/views.tcl`` now writes the model before any timing search, with the clock port at the slew that the top
delivers (50 ps at SS, 40 ps at TT, 35 ps at FF, each above the measured 44, 35 and 31 ps), so the clock-to-output
arcs are underated and the top's derates apply once. It then times the input constraints itself with the SDC's
derates: with the port delays at the clock edge and no uncertainty, a setup constraint is the period less the
worst slack from the input and edge, and a hold constraint is the negative worst slack. Each is timed at input
slews of 0, 40, 160 and 320 ps (setup with an ideal clock edge, hold with the clock at its limit) and replaces the
model's scalar as a table over the constrained pin's slew, so that the top looks up the slew that it delivers. The
model's own value is kept at the ideal input where it is larger. Every data input gets ``max_transition : 320``
(the kit's limit, the end of the tables) and ``clk`` its clock limit, which the top's electrical check then holds.
The SDC's port delays and input drivers are left out while reading it. No rule in ``flow/top.mk`` changed. A view
now takes about 12 minutes at one thread, against 2 before.

The views were written into ``build/h_views/views`` with::

    VIEWS_BLOCK=fc_partition VIEWS_VIEW=slow VIEWS_DATABASE=build/fc_partition/swap.odb \
      VIEWS_DIR=build/h_views/views FLOW_THREADS=1 openroad -exit -no_init -threads 1 flow/lib/views.tcl

and likewise for ``typical`` and ``fast``. Each log reports ``views: 652 constraint tables over input slew, 165 data
inputs``.

Results
-------

Slacks in ps. The partition pin of the hierarchical reading is given after the flat endpoint.

.. list-table::
   :header-rows: 1

   * - check
     - path (flat endpoint; view pin)
     - flat
     - views before
     - views after
   * - setup SS, port in
     - ``scan_in[30]`` to ``u_partition2/write_done[5]`` SI; ``scan_in[4]``
     - -53.8
     - +42.8
     - -23.3
   * - setup SS, port in
     - ``scan_in[7]`` to ``u_partition0/maint_wdata_pin[15]`` SI; ``scan_in[7]``
     - -34.4
     - +63.1
     - -2.6
   * - setup SS, register in
     - ``lane_valid[2]`` to the clock gate ``u_partition1/u_lane0/_1550_`` ENA; ``lane_valid[0]``
     - +324.2
     - +338.7
     - +317.1
   * - setup SS, port out
     - ``u_partition2/g_bank[1].u_bank/read_data[25]`` to ``scan_out[29]``; ``scan_out[3]``
     - +53.4
     - +0.4
     - +11.3
   * - setup SS, register out
     - ``u_partition1/queue_valid`` to the clock gate ``_21459_`` ENA; ``queue_valid``
     - +304.5
     - +286.7
     - +301.3
   * - hold FF, register in
     - ``lane0_data[161]`` to ``u_partition3/u_lane0/store[5][29]``; ``lane0_data[29]``
     - -3.3
     - +10.8
     - -4.1
   * - hold FF, register in
     - ``lane1_data[78]`` to ``u_partition1/u_lane1/store[2][34]``; ``lane1_data[34]``
     - -1.2
     - +11.8
     - -2.0
   * - hold FF, port in
     - ``scan_in[18]`` to ``u_partition1/write_done[2]`` SI; ``scan_in[5]``
     - +36.6
     - +13.9
     - +4.8
   * - hold FF, register out
     - ``u_partition0/queue_data[62]`` to ``u_spine.g_queue[0].u_queue_output.word_data[50]``; ``queue_data[62]``
     - +34.1
     - +52.6
     - +45.9

Between registers the new views read 0.8 to 7 ps more pessimistic than flat timing, except the output hold in the
last row. At the ports the remaining difference is the offset of the port reference: without it the new views
read the scan inputs' setup 7 to 8 ps, ``scan_out[29]`` 3.4 ps and the hold at ``scan_in[18]`` 1.2 ps more
pessimistic than flat timing.

The top with the new views, in the same session (worst slack in ps):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup TT
     - hold TT
     - setup FF
     - hold FF
   * - func, views before
     - +0.43
     - +26.2
     - +96.6
     - +16.6
     - +152.4
     - +6.4
   * - func, views after
     - -23.3
     - +26.2
     - +105.8
     - +16.6
     - +156.7
     - -4.1
   * - bist, views after
     - -23.3
     - +26.2
     - +105.8
     - +16.6
     - +156.7
     - -4.1

The setup miss is ``scan_in[30]`` into ``u_partition2``, a scan input that the functional modes time to an SI pin.
With the false path on the scan inputs (``constraints/scan_inputs.sdc``) read after it, the ``func`` mode
reads setup +11.3 ps at SS (``scan_out[29]``) and hold -4.1 ps at FF. The top's sign-off on these views is
therefore expected to miss hold at FF by about 4.1 ps on the lane stores of ``u_partition3`` and ``u_partition1``,
as flat timing does (-3.3 ps), and electrical on one pin: ``u_partition0/scan_in[3]`` at 492.8 ps against the new
limit of 320 ps (483 ps at FF).

Not checked
-----------

The first and third items below are answered for release 1.1 in the record Partition timing views for release 1.1.

- The output hold in the last row is still 11.8 ps optimistic. The model's clock-to-output arcs are about 10 ps
  (5%) later than the block's own underated timing at the same load and clock slew, even when written first, which
  is pessimistic for output setup and optimistic for output hold. The cause was not found. No output hold path is
  near its limit (the worst reads +34.1 ps flat).
- The ``shift`` mode was read too, but its hold in this session (+11.1 ps at FF, +32.9 ps at SS) differs from
  sign-off's own figure on the old views (+6.4 and +26.2 ps), so its figures are not given. Its setup (+461.9 ps at
  SS) equals sign-off's and did not change with the new views.
- The flow mode's ``set_false_path -setup`` from ``scan_en``, ``test_mode`` and ``mbist_mode`` leaves the views
  without a setup constraint at those pins, so the top's ``shift`` mode does not time ``scan_en`` into a partition.
- The views were not read by ``signoff`` and were not installed in ``build/fc_partition/views``. Flat timing was run
  only at SS and FF, as the check runs it.
