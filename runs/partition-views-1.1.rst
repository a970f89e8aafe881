Partition timing views for release 1.1
======================================

The top is signed off with each ``fc_partition`` instance timed by the Liberty view that ``flow/lib/views.tcl``
writes from the routed partition, one OpenROAD session a corner. Release 1.0's views bounded flat timing on setup
and on hold into the partition (runs/partition-views.rst), with two exceptions. Hold out of the partition read
about 12 ps optimistic, because the clock-to-output arcs came out about 5% slower than the block's own underated
timing. The view also had no setup arc at ``scan_en``, and the top's shift mode held ``scan_en`` at 1, so no mode
timed ``scan_en`` into a partition. Both are fixed in the views of release 1.1 and in the top's shift mode.

How the figures were read
-------------------------

Every figure comes from release 1.0's layouts, read only: partition run P13 (``swap.odb``) and top run T15, with the
netlists and extractions of 1.0's sign-off run folders. The new views were written from P13's ``swap.odb`` into a
scratch folder with::

    VIEWS_BLOCK=fc_partition VIEWS_VIEW=fast VIEWS_DATABASE=.../fc_partition/swap.odb VIEWS_DIR=... \
      openroad -exit -no_init -threads 1 flow/lib/views.tcl

and likewise for ``slow`` and ``typical``. Each took about 10 minutes.

``scripts/boundary_timing.tcl`` loads the top with the partitions either flat (both netlists, each level's SPEF,
as ``scripts/flat_timing.tcl`` does) or by a view folder, reads one mode's constraints with propagated clocks, and
times the worst path through every partition pin (setup at SS, hold at FF). It keeps the paths that start at a
top register or port and end in a partition (into the partition), or start in a partition and end at a top
register or port (out of it), and writes one line a pin, so that the same pin can be compared across readings. It
also reports the worst path from ``scan_en`` through each partition's ``scan_en`` pin.

A reading is run from the project's root, for example::

    BOUNDARY_MODE=func BOUNDARY_CORNER=FF BOUNDARY_VIEWS=.../views BOUNDARY_TOP_RUN=.../signoff/tomah_fc \
      BOUNDARY_BLOCK_RUN=.../signoff/fc_partition BOUNDARY_BUILD=... sta -no_init -exit scripts/boundary_timing.tcl

and without ``BOUNDARY_VIEWS`` for the flat reading, which takes about 15 minutes a corner at one thread against 2
minutes through the views. ``scripts/boundary_compare.py`` then compares the pin tables of a flat and several view
readings.

The port budgets count from ``at_mean_arrival clk``, which in the flat reading takes the partitions' registers
too. T15's flat reference lies 21.4 ps later at SS (386.1 against 364.6 ps) and 27.5 ps later at FF (245.3 against
217.8 ps) than the reference that sign-off takes with the views. The port rows below give the flat slack moved to
the views' reference, so that only the view's own error remains.

Causes
------

**Derates: not the cause.** The model of the fast corner was written three ways: from the SDC as is, with every
derate set to 1.0 (cells, nets and the ``fakeregfile_*`` library cells) before ``write_timing_model``, and from the
SDC read without ``set_timing_derate``. The three arcs are identical (``queue_data[62]``, ``cell_rise`` 209.677 ps
at 1.44 fF), and equal to 1.0's view.

**Early and late pin capacitance.** The kit's Liberty gives every input pin a capacitance range, for example
``SDFHx1`` ``CLK`` ``rise_capacitance_range (0.43718, 0.53777)``, and the early analysis takes the lower end.
``write_timing_model`` builds one arc an output from the late arrival. In the partition alone at FF, underated,
with 10 fF on ``queue_data[62]`` and 35 ps at ``clk``:

.. list-table::
   :header-rows: 1

   * - reading
     - rise (ps)
     - fall (ps)
   * - late arrival
     - 220.20
     - 220.33
   * - early arrival
     - 209.21
     - 209.33
   * - model arc at 10 fF
     - 220.2
     - 220.3

The model follows the late arrival, so hold at the top, which takes the early one, was 11 ps optimistic at FF and
22 ps at SS.

**Clock slew.** The arcs were written at the clock port's limit (35 ps at FF) with one axis, over load. Written at
10 ps, the arc of ``queue_data[62]`` reads 206.56 ps at 1.44 fF, against 209.68 ps at 35 ps. The top delivers 31 ps
at FF, so this part is small.

**Clock pin capacitance.** The model gives ``clk`` the late capacitance of its net (13.58 fF at FF), and the early
one is 12.99 fF. The top's ``clk_partition_north`` drives two partitions, and read 36.66 ps through the views
against 35.73 ps flat.

Fix
---

``flow/lib/views.tcl`` now does the following:

- It writes the model at clock slews of 10 ps, 20 ps and the corner's limit, the limit first and before any timing
  search, as before. The later writes are not disturbed by the first: the 10 ps model of one session equals a model
  written alone at 10 ps.
- After the input constraints are timed, it takes the derates off and measures, for every output, edge and clock
  slew, the late and the early arrival at the SDC's 10 fF load.
- Every output gets two ``rising_edge`` arcs from ``clk``, each a table over the clock transition and the load: the
  late one from the models, and the early one lower by the measured difference. The transition tables are the
  late ones in both (the early and late slews at ``queue_data[62]`` differ by 0.02 ps). The top takes the later arc
  for setup and the earlier one for hold.
- OpenSTA reads a second arc between the same pins with the same condition as the first one again. In a small
  netlist with one partition, ``report_edges`` then showed 215.81 ps for both arcs. With ``sdf_cond : "1'b1"`` on
  the early arc the two stay apart, and at 35 ps and 10.08 fF the min path read 209.32 ps and the max path
  220.42 ps.
- Every input pin, ``clk`` among them, gets ``rise_capacitance_range`` and ``fall_capacitance_range`` from the
  early and late capacitance of its net (``report_net``).
- After the SDC is read, ``unset_path_exceptions -setup -from [get_ports scan_en]`` takes ``scan_en`` out of the
  flow mode's false path (OpenROAD has no ``reset_path``). ``test_mode`` and ``mbist_mode`` keep it: the constraints
  as written back hold ``set_false_path -setup -from {mbist_mode test_mode}``. The view then has a setup arc at
  ``scan_en``, of 1,522 to 1,590 ps at SS and 875 to 957 ps at FF over input slew.

Each log now ends with::

    views: 654 constraint tables over input slew, 165 data inputs
    views: 135 outputs with late and early arcs over clock slew and load

(652 tables before, the two new ones being ``scan_en`` setup).

``constraints/tomah_fc/shift.sdc`` sets ``scan_enable`` to ``free``, which the loop in ``common.sdc`` skips, so that
the shift mode times ``scan_en`` as an input with the 45% test budget, into the spine's SE pins and through the
views into each partition. No budget, uncertainty, derate or other case value changed.

Results
-------

Slacks in ps, from ``scripts/boundary_timing.tcl``. Setup is read at SS and hold at FF. The ``func`` mode gives the
register rows and the output port row at SS. The ``shift`` mode (this change's ``shift.sdc``) gives the rows of the
scan inputs, which the functional modes leave as false paths, and the output port row at FF. Each row names the
pin of the flat reading's worst path and gives that pin's slack in each reading. The last two columns give the
range of view minus flat slack over every pin of the kind (a positive value is optimistic).

.. list-table::
   :header-rows: 1

   * - check
     - worst pin (flat)
     - flat
     - 1.0 views
     - 1.1 views
     - view - flat, 1.0
     - view - flat, 1.1
   * - setup SS, register in
     - ``u_partition1/lane_valid[1]``
     - +253.52
     - +246.00
     - +245.53
     - -8.59 to -6.39
     - -9.07 to -6.86
   * - setup SS, port in
     - ``u_partition2/scan_in[7]``
     - +5010.06
     - +5008.91
     - +5008.44
     - -3.78 to +0.68
     - -4.26 to +0.21
   * - setup SS, register out
     - ``u_partition1/queue_valid``
     - +327.63
     - +324.91
     - +325.95
     - -4.70 to -2.52
     - -2.84 to -1.01
   * - setup SS, port out
     - ``u_partition2/scan_out[7]``
     - +16.72
     - +7.87
     - +9.90
     - -9.34 to -7.93
     - -7.50 to -6.00
   * - hold FF, register in
     - ``u_partition1/maint_wdata[15]``
     - +9.77
     - +9.14
     - +8.64
     - -1.76 to -0.07
     - -2.40 to -1.07
   * - hold FF, port in
     - ``u_partition1/scan_in[2]``
     - +7.12
     - +9.73
     - +9.33
     - +1.18 to +3.07
     - +1.11 to +2.79
   * - hold FF, register out
     - ``u_partition2/write_done[5]``
     - +16.93
     - +25.53
     - +17.76
     - +7.45 to +12.18
     - -0.86 to +0.86
   * - hold FF, register out
     - ``u_partition0/queue_data[62]``
     - +39.18
     - +51.23
     - +39.97
     -
     -
   * - hold FF, port out
     - ``u_partition3/scan_out[3]``
     - +122.26
     - +128.45
     - +118.73
     - +4.71 to +9.59
     - -3.85 to -2.97

Every row counts 52 pins of its kind at the ports, 596 at the register inputs and 440 at the register outputs, over
the four instances. The flat figures of the port rows are moved to the views' reference as described above (the
raw flat slacks are +4988.65, +38.13, +34.61 and +94.77 ps). The 1.0 views are read with this change's
``shift.sdc`` in the shift rows, so that both readings time the same paths.

Hold out of the partition now reads within 0.9 ps of flat timing, where it read 7.5 to 12.2 ps optimistic, and the
output ports moved from 4.7 to 9.6 ps optimistic to 3 to 3.9 ps pessimistic. Setup out of the partition is about
2 ps less pessimistic than before, because the arcs are now looked up at the clock slew that the top delivers
(44 ps at SS) rather than at the limit of 50 ps. The input constraints are unchanged, and move only through the
early pin capacitance, which makes the top's drivers into the partition and the partition's own clock a little
earlier at the top.

``scan_en`` in the top's shift mode, worst slack in ps from the port through each partition's ``scan_en`` pin:

.. list-table::
   :header-rows: 1

   * - reading
     - ``u_partition0``
     - ``u_partition1``
     - ``u_partition2``
     - ``u_partition3``
   * - setup SS, 1.0 views and 1.0 ``shift.sdc``
     - no path
     - no path
     - no path
     - no path
   * - setup SS, 1.0 views and new ``shift.sdc``
     - no path
     - no path
     - no path
     - no path
   * - setup SS, 1.1 views and 1.0 ``shift.sdc``
     - no path
     - no path
     - no path
     - no path
   * - setup SS, 1.1 views and new ``shift.sdc``
     - +1511.06
     - +3389.36
     - +1601.48
     - +2799.80
   * - setup SS, flat, new ``shift.sdc``
     - +1513.44
     - +3391.49
     - +1603.72
     - +2802.86
   * - hold FF, 1.1 views and new ``shift.sdc``
     - +1046.45
     - +110.76
     - +1005.24
     - +390.99

The flat setup figures are moved to the views' reference (raw +1492.03, +3370.08, +1582.31 and +2781.45 ps), and
the views read 2.1 to 3.1 ps more pessimistic. Flat, the paths end at the SE pin of the read gate of bank 2
(``g_bank[2].u_bank/u_ram.u_read_gate.u_cell``, an ``ICGx8DC``), which ``scan_en`` reaches through a chain of about
30 buffers. With the 1.0 views and the new ``shift.sdc`` the hold paths are timed but not setup, and with the 1.0
``shift.sdc`` ``scan_en`` is held at 1.

The top's sign-off on the new views
-----------------------------------

The top's sign-off timing was run on T15 with the new views and this ``shift.sdc``, in a scratch checkout at the
project's head (``signoff run signoff/tomah_fc.toml --only timing -j 3``)::

    PASS  slack        57 of 57 items passed, 252 s
    PASS  exceptions   3 of 3 items passed, 1204 s
    PASS  clocks       24 of 24 items passed, 1205 s
    PASS  constrained  26 of 26 items passed, 1205 s
    PASS  sdc          30 of 30 items passed, 1207 s
    figures: period_ns=0.909 setup_slack_ns=0.0099 hold_slack_ns=0.006985 timed_endpoints=36388 exceptions=11 excepted_endpoints=1472

Parasitics, electrical and corners passed as well. Against 1.0's sign-off run (slack in ps):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS, 1.0
     - setup SS, 1.1 views
     - hold SS, 1.0
     - hold SS, 1.1 views
     - hold FF, 1.0
     - hold FF, 1.1 views
   * - func
     - +7.9
     - +9.9
     - +23.6
     - +22.2
     - +8.0
     - +8.0
   * - shift
     - +499.6
     - +499.6
     - +22.8
     - +22.2
     - +7.0
     - +7.0
   * - bist
     - +7.9
     - +9.9
     - +23.6
     - +22.2
     - +8.0
     - +8.0

The worst setup at SS is ``u_partition2/scan_out[7]`` to ``scan_out[33]``, and the worst hold at SS
``u_partition0/write_done[3]`` into the spine. In the shift mode ``scan_en`` now reaches 4,835 endpoints, the
spine's SE pins and the four partitions' ``scan_en`` pins, and the timed endpoints rose from 31,553 to 36,388 by
exactly that number. The mode's paths from ``scan_en`` (``timing/shift/*/sta.tsv``):

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup SS
     - setup TT
     - setup FF
     - hold FF
   * - ``u_partition0/scan_en``
     - +1511.1
     - +2492.3
     - +3051.6
     - +1048.0
   * - ``u_partition1/scan_en``
     - +3389.4
     - +3922.0
     - +4226.9
     - +112.3
   * - ``u_partition2/scan_en``
     - +1601.5
     - +2558.7
     - +3106.7
     - +1006.8
   * - ``u_partition3/scan_en``
     - +2799.8
     - +3486.8
     - +3878.2
     - +392.5

1.0's sign-off holds ``scan_en`` at 1 in the shift mode (``set_case_analysis 1 [get_ports {scan_en}]`` in its
``effective.sdc``) and has no slack from ``scan_en`` at any corner. With ``scan_en`` free, the shift mode also times
the functional paths at its 10 ns period, and the endpoints under an exception rose from 962 to 1,472. The
exceptions themselves did not change (11).

Not checked
-----------

- The views still do not bound flat timing exactly. Hold out of the partition reads up to 0.86 ps optimistic on
  some pins (``u_partition3/mbist_element_done``, ``u_partition2/write_done[3]`` to ``[5]``). Hold into the
  partition from the scan inputs reads 1.1 to 2.8 ps optimistic at FF, as it did with the 1.0 views, and from
  ``scan_en`` 1.1 to 2.3 ps. Setup from one scan input reads 0.2 ps optimistic. Neither cause was found. The
  candidates are the clock and scan nets, which the views split at the partition pin (the model times its side of
  the net from an ideal source), and the scan inputs' slews of up to about 490 ps, beyond the tables' 320 ps. The
  smallest of these slacks is +9.3 ps through the views (``u_partition1/scan_in[2]``).
- The early arcs are shifted by the difference measured at the SDC's 10 fF load. At other loads the early and late
  driver delays were not compared.
- The ``sdf_cond`` of the early arcs was read only by OpenSTA. No SDF was written from the views and no simulator
  read one.
- Only setup at SS and hold at FF were compared with flat timing, in the ``func`` and ``shift`` modes. The ``bist``
  mode and the typical corner were not.
- The flow's own views (``views_flow``, written by the same script) were not written, and no top stage ran on the
  new views.
