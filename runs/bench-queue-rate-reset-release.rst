Release 1.2 bench: queue link rate and reset release
====================================================

Two bench parts join ``+test=directed``: ``queue_rate`` and ``reset_release``. Each also runs alone
(``+test=queue_rate``, ``+test=reset_release``). The first found that the queue link's credits did not cover their
loop, and the second that the bench's own build released each reset synchronizer one edge early. Every run below
used a ``clk`` period of 0.909 ns and an ``hclk`` period of 2.5 ns.

Queue link rate
---------------

The part fills the cluster, adds 1 to every vertex (port 2p offers vertex 2048p + 2n and port 2p + 1 offers
2048p + 2n + 1 in cycle n, for n from 0 to 1,023), and 40 cycles later writes ``START`` with every
``edge_queue{p}_ready`` held at 1. Each link must carry its 512 words in bitmap order, each checked word for word,
within 512 cycles from the first to the last.

On the RTL before commit 0c3de2c (``QUEUE_BUFFER_DEPTH`` 8) every link failed::

    queue_rate: edge_queue0: 512 words in 575 cycles from the first to the last
    BENCH FAIL queue_rate: edge_queue0 carried 512 words in 575 cycles from the first to the last, expected 512
      (one word a cycle) (at 1835.725 ns, clk cycle 2020)

The credit loop is 9 cycles (specification, section Pins and mirroring), and 8 credits let 8 words through in
every 9 cycles. On commit 0c3de2c, with 9 credits and 8 entries in each north buffer, all four links read
``512 words in 512 cycles``. ``BANK_QUEUE_DEPTH`` is a package constant, which the bench cannot override, so it was
set to 8 in scratch copies of the package: 575 cycles before the change and 512 after, as at the default of 2. A
scratch copy of the bench with a planted wrong vertex order failed on its second word, so the word check reads the
data::

    BENCH FAIL queue_rate: edge_queue0 word 1 of the full scan: expected 8007800680058004, seen 800b800a80098008

Reset release
-------------

The kit's model of ``DFFASRHQNx1_ASAP7_75t_R`` clocks its state from the delayed nets of its timing checks. In
Verilator the second flop of ``fc_reset_sync`` then takes the first flop's new value at the same edge, so each
synchronizer acted as one flop in the bench's own build (``scripts/bench.mk``). The signoff command's bench check
builds its cells from Liberty and was not affected. The bench's own build now takes the kit's sequential models
without that cell and a model of its own from ``tb/cells``, and stops if a cell that ``tb/cells`` models is not
found exactly once in the kit's files (a wrong name stopped it with exit 2). With both definitions given, Verilator
had taken the first on its command line without a warning, so the build no longer relies on their order.

``reset_release`` releases ``rst_n`` at seven points of the ``clk`` cycle and ``hresetn`` at seven points of the
``hclk`` cycle. It requires ``edge_update{i}_ready`` to rise on the 12th ``clk`` edge, ``ahb_hreadyout`` to be 0 at
the release and rise on the third ``hclk`` edge, and an ``ID`` read presented in the first cycle to be sampled on
the fourth edge with OKAY and the ID. With the kit's model every point failed::

    rst_n released 0.045 ns after a rising clk edge: ready rose on clk edge 11
    hresetn released 0.100 ns after a rising hclk edge: hreadyout rose on edge 1, read sampled on edge 2
    BENCH FAIL reset_release: edge_update ready rose on clk edge 11 after rst_n rose 0.045 ns after a rising edge,
      expected edge 12

The fabric side came out two edges early with the kit's model, one more than the synchronizer alone explains; the
flop after it was not examined. With the bench's own model every point gave edge 12, and edges 3 and 4.

Runs on the corrected build
---------------------------

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - ``make ci-bench-status ci-bench-status-bad``
     - ``bench: 12 passed, 0 failed``, and the planted failure exited 1 at 2,121 ns
     - 3 min 32 s with the build
   * - ``make bench-reset-sweep``
     - ``bench: 3 passed, 0 failed`` (``reset_core`` 22.0 s, ``reset_fabric`` 13.4 s, ``reset_both`` 9.7 s)
     - 46 s
   * - ``signoff run signoff/tomah_fc.toml --only bench,coverage``
     - bench 16 of 16, lines 99.2%, branches 99.5%
     - 9 min 54 s with 1 job
   * - ``signoff run signoff/fc_partition.toml --only bench,coverage``
     - bench 15 of 15, lines and branches 100%
     - 6 min 16 s
   * - ``signoff run signoff/tomah_fc.toml --only mutants``
     - 28 of 30 caught, 18 of 20 in control
     - 13 min 17 s
   * - ``signoff run signoff/fc_partition.toml --only mutants``
     - 29 of 30 caught, 20 of 20 in control
     - 6 min 24 s

The BIST run now takes 3,509 cycles in both builds (``FIGURE bist_cycles``), where the bench's own build gave 3,508
before. The signoff command's bench check took 14.2 s of its 40 s for the twelve runs, the two new parts adding
about 3.6 us of simulated time to the directed run's 213 us. The machine was running a 12-thread layout flow
throughout, so the times are longer than on an idle machine.

Not covered: ``reset_release`` releases each reset alone, not both together. The bench's model of the reset flop
does not model ``SETN`` rising while ``RESETN`` stays low, since no instance drives both. ``scripts/latency_check.py``
also builds with the kit's sequential models. It measures no reset release, only the cycles from an update's
acceptance to its property write, so the early release does not reach its figure, but it was not rebuilt with the
bench's model.
