tomah-fc interface
==================

tomah-fc takes vertex updates from the edge-processing tile on eight update ports, applies them to the
properties of the 8,192 vertices that it owns, and streams each iteration's frontier back to the tile as dense
queue words on four links, one for each partition. You control it through an AHB-Lite slave on the fabric
clock. The hardened partition ``fc_partition`` is a hand-off level too, so its ports are given as well. The
constants named here are in ``rtl/fc_pkg.sv``.

Ports of tomah_fc
-----------------

Every edge port is registered at the north edge of the spine, and every output is driven from a flop. Three
outputs also pass one gate of reset. ``edge_update{i}_ready`` and ``edge_queue{p}_valid`` are masked by the core
reset synchronizer's output, and ``ahb_hreadyout`` is held low by ``hresetn`` until the slave leaves reset. Here
``{i}`` runs from 0 to 7 and ``{p}`` from 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 28 6 7 9 50

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.1 GHz (909 ps)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``edge_update{i}_valid``
     - in
     - 1
     - ``clk``
     - update offered
   * - ``edge_update{i}_ready``
     - out
     - 1
     - ``clk``
     - update port can accept
   * - ``edge_update{i}_data``
     - in
     - 48
     - ``clk``
     - update word
   * - ``edge_queue{p}_valid``
     - out
     - 1
     - ``clk``
     - queue word of partition p offered
   * - ``edge_queue{p}_ready``
     - in
     - 1
     - ``clk``
     - edge tile can accept
   * - ``edge_queue{p}_data``
     - out
     - 64
     - ``clk``
     - queue word
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - transfer size, only 3'b010 (word) is legal
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - previous transfer on the bus has ended
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - this slave ends its data phase
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 1 for ERROR
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, 0 outside shift mode
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 61
     - shift
     - chain inputs, ``SCAN_CHAINS`` bits, unread in the RTL and connected when the chains are stitched
   * - ``scan_out``
     - out
     - 61
     - shift
     - chain outputs, tied to 0 in the RTL and driven by the chains once they are stitched
   * - ``mbist_mode``
     - in
     - 1
     - static
     - memory BIST mode
   * - ``mbist_done``
     - out
     - 1
     - ``clk``
     - BIST run finished
   * - ``mbist_fail``
     - out
     - 1
     - ``clk``
     - some macro has a fail bit set in the run in progress or the last run. It can rise before
       ``mbist_done``, so read it once ``mbist_done`` is 1.

Scan bits ``[13p+12:13p]`` belong to partition p, bits ``[59:52]`` to the spine's core-clock chains and bit 60 to
its fabric-clock chain. The rules for the static pins are in the integration notes (section Test pins).

Ports of fc_partition
---------------------

The partition has no parameters. Every input except ``scan_en``, ``test_mode`` and ``scan_in`` is registered at the
pins before use, ``reset_in`` and ``mbist_mode`` included, and every output comes from a flop, so the spine sees one
register at each end of every wire. ``scan_en`` drives the scan flops and clock gates directly. ``test_mode`` is
not used inside the partition, which has no reset synchronizer of its own.
A pulse or lane entry presented while ``reset_in`` is high, or in the first cycle after it falls, is dropped, and
the partition takes transfers from the second cycle after ``reset_in`` falls. The spine leaves reset three cycles
after the partitions' input registers, so it never sends earlier.

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 63

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``reset_in``
     - in
     - 1
     - synchronous reset, active high, from the spine's reset pipeline
   * - ``scan_en``, ``test_mode``, ``mbist_mode``
     - in
     - 1 each
     - test pins, passed from the top ports. With ``mbist_mode`` at 1 every macro's alternate port belongs to the
       BIST engine.
   * - ``scan_in``
     - in
     - 13
     - chain inputs, ``PARTITION_SCAN_CHAINS`` bits, unread in the RTL and connected by the flow
   * - ``scan_out``
     - out
     - 13
     - chain outputs, tied to 0 in the RTL and stitched by the flow
   * - ``lane_valid``
     - in
     - 2
     - one bit per lane, an update on ``lane0_data`` or ``lane1_data``
   * - ``lane0_data``, ``lane1_data``
     - in
     - 44 each
     - lane word ``{op, vertex[10:0], value[31:0]}``
   * - ``lane_credit``
     - out
     - 2
     - one pulse per entry that leaves a lane FIFO
   * - ``write_done``
     - out
     - 8
     - one pulse per property write, one bit per bank
   * - ``idle``
     - out
     - 1
     - lane FIFOs, bank queues, pipelines and bit-set buffers empty, and no maintenance busy
   * - ``queue_valid``
     - out
     - 1
     - queue word offered to the spine
   * - ``queue_data``
     - out
     - 64
     - queue word with ``vertex[12:11]`` = 0 in every slot
   * - ``queue_credit``
     - in
     - 1
     - one pulse per word freed in the spine's north buffer
   * - ``iteration_start``
     - in
     - 1
     - pulse that swaps the regions, invalidates the new next region and scans the new current region
   * - ``scan_busy``
     - out
     - 1
     - scanner or compactor holds words of a scan (the queue's contents do not count)
   * - ``maint_valid``
     - in
     - 1
     - pulse that starts a maintenance operation
   * - ``maint_op``
     - in
     - 2
     - ``MAINT_READ`` (0), ``MAINT_WRITE`` (1), ``MAINT_FILL`` (2)
   * - ``maint_target``
     - in
     - 4
     - 0 to 7 bank, 8 and 9 frontier macro
   * - ``maint_address``
     - in
     - 8
     - ``{word[6:0], half}``. For a frontier macro the word is the physical macro word.
   * - ``maint_wdata``
     - in
     - 32
     - write data, or the fill value
   * - ``maint_done``
     - out
     - 1
     - pulse when the operation is complete
   * - ``maint_rdata``
     - out
     - 32
     - read data, valid with ``maint_done``
   * - ``mbist_command_valid``
     - in
     - 1
     - pulse to run one march element. It is ignored unless ``mbist_mode`` is 1, and while an element runs.
   * - ``mbist_command``
     - in
     - 8
     - element bits ``MBIST_*``
   * - ``mbist_element_done``
     - out
     - 1
     - pulse when the element has run on all 11 macros
   * - ``mbist_fail``
     - out
     - 11
     - sticky fail bit per macro, cleared by a command with ``MBIST_CLEAR``

The spine sends an update on a lane only while it holds a credit for that lane. It starts with
``LANE_FIFO_DEPTH`` (8) credits per lane and gets one back with each ``lane_credit`` pulse. The partition sends a
queue word only while it holds a credit, starting with ``QUEUE_BUFFER_DEPTH`` (9), and gets one back with each
``queue_credit`` pulse. The spine drives ``maint_valid`` only while the cluster is drained, and
``iteration_start`` only while the cluster is drained and ``scan_busy`` is 0.

Partition maintenance works as follows:

* A bank read returns the addressed half. A bank write replaces the addressed half and keeps the other.
* A frontier read of a word whose valid flop is 0 returns 0. A frontier write to such a word writes the whole
  word, with the other half 0, and sets the valid flop.
* A fill writes ``{maint_wdata, maint_wdata}`` to every word of all eight banks in 128 cycles and clears every
  frontier valid flop.

Words and their formats
-----------------------

Update word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - 31:0
     - ``value``
     - operand, unsigned
   * - 44:32
     - ``vertex``
     - cluster vertex, owned by partition ``vertex[12:11]``
   * - 45
     - ``op``
     - 0 unsigned min, 1 add modulo 2^32
   * - 47:46
     - reserved
     - ignored

An update with ``op`` = 0 stores ``min(old, value)`` and changes the property when ``value < old``. An update with
``op`` = 1 stores ``old + value`` modulo 2^32 and changes the property when ``value`` is not zero. Every update that
changes the property sets the vertex's bit in the next frontier, even when a later update brings the property back
to its old value.

Lane word
~~~~~~~~~

The spine passes ``{op, vertex[10:0], value[31:0]}`` (44 bits, ``LANE_WIDTH``) to the owning partition.

Queue word
~~~~~~~~~~

Slot s, for s from 0 to 3, occupies bits ``[16s+15:16s]``.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - slot bits
     - field
     - meaning
   * - 15
     - ``valid``
     - slot holds a vertex
   * - 14
     - ``last``
     - this slot ends the partition's scan
   * - 13
     - 0
     -
   * - 12:0
     - ``vertex``
     - cluster vertex, with ``vertex[12:11]`` = p on link p

Slots are filled from slot 0, and an invalid slot is all zero. Every word except the one that ends a scan has four
valid slots. The word that ends a scan carries ``last`` in its highest valid slot. A scan that finds no vertex sends
one word with only ``last`` set, in slot 0. Link p carries only partition p's scan, and each scan's words follow the
previous scan's last word.

Within a scan the vertices come in the order of the bitmap. With ``v = vertex[10:0]``, that is ascending order of
``{v[10:7], v[2], v[6:3], v[1:0]}``, which is word w of frontier macro 0, then word w of frontier macro 1, then
word w + 1, each word from bit 0 upwards.

Edge links
----------

An update is transferred at each rising edge of ``clk`` at which ``edge_update{i}_valid`` and
``edge_update{i}_ready`` are both 1. Ready never depends on valid in the same cycle, and the sender may raise or drop
valid in any cycle. An accepted update reaches its property write 8 cycles after acceptance when it meets no
contention, against the specification's limit of 10.

The cluster raises ``edge_queue{p}_valid`` with a word and holds both until a rising edge of ``clk`` at which
``edge_queue{p}_ready`` is 1. While ready is 1, a link sends one word a cycle as long as its partition has words
queued. The edge tile may hold ready low for as long as it needs. The scan of that partition then stops once its
queue is full, and is resumed without loss.

Register map
------------

Registers are 32 bits wide, on ``hclk``, at the byte offsets below. Every other offset, including any with
``haddr[1:0]`` not zero, is unmapped.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 58

   * - offset
     - register
     - access
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4643_0100 (``CLUSTER_ID``)
   * - 0x004
     - ``CONTROL``
     - WO
     - commands, reads as 0
   * - 0x008
     - ``STATUS``
     - RO
     - state as seen from ``hclk``
   * - 0x00C
     - ``FILL_VALUE``
     - RW
     - value written by a fill
   * - 0x010
     - ``INDIRECT_ADDRESS``
     - RW
     - target of ``INDIRECT_DATA``
   * - 0x014
     - ``INDIRECT_DATA``
     - RW
     - reads or writes the word at ``INDIRECT_ADDRESS``
   * - 0x018
     - ``MBIST_STATUS``
     - RO
     - result of the last BIST run
   * - 0x01C
     - ``MBIST_FAIL0``
     - RO
     - fail bits of macros 0 to 31
   * - 0x020
     - ``MBIST_FAIL1``
     - RO
     - fail bits of macros 32 to 43

Bits that the field tables below do not list read as 0 and are ignored on write, except in ``CONTROL``. Reset
values apply after ``hresetn``.

.. list-table:: CONTROL
   :header-rows: 1
   :widths: 10 20 70

   * - bit
     - field
     - write 1 to
   * - 0
     - ``START``
     - start an iteration
   * - 1
     - ``FILL``
     - fill every property with ``FILL_VALUE`` and clear both frontier regions
   * - 2
     - ``MBIST_START``
     - clear the BIST results and start a run

A ``CONTROL`` write must hold exactly one of these bits and no other bit. Any other value gets ERROR and starts
nothing.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 20 16 54

   * - bit
     - field
     - after a core reset
     - meaning
   * - 0
     - ``current_region``
     - 0
     - region that the last iteration start made current
   * - 1
     - ``scan_active``
     - 0
     - some partition is scanning
   * - 2
     - ``mbist_running``
     - 0, then 1 while a run goes
     - a BIST run is in progress
   * - 3
     - ``core_reset``
     - 1 until the release is seen
     - the core is in reset, or its reset has not yet been seen to end
   * - 4
     - ``mbist_mode``
     - the pin
     - the ``mbist_mode`` pin

``STATUS`` holds no state of its own on ``hclk``, so ``hresetn`` does not change it. Every bit comes through a
two-stage synchronizer, so the bits lag the core (and bit 4 the pin) by up to three ``hclk`` cycles.

.. list-table:: FILL_VALUE, INDIRECT_ADDRESS, INDIRECT_DATA
   :header-rows: 1
   :widths: 22 12 10 56

   * - register
     - bits
     - reset
     - field
   * - ``FILL_VALUE``
     - 31:0
     - 0
     - value of every property after a fill
   * - ``INDIRECT_ADDRESS``
     - 31
     - 0
     - space, 0 property, 1 bitmap
   * - ``INDIRECT_ADDRESS``
     - 12:0
     - 0
     - cluster vertex, in the property space
   * - ``INDIRECT_ADDRESS``
     - 12:11
     - 0
     - partition, in the bitmap space
   * - ``INDIRECT_ADDRESS``
     - 6
     - 0
     - region in the bitmap space (0 or 1, physical, not current or next)
   * - ``INDIRECT_ADDRESS``
     - 5
     - 0
     - frontier macro in the bitmap space, which is the bank group ``v[2]``
   * - ``INDIRECT_ADDRESS``
     - 4:1
     - 0
     - word within the region in the bitmap space, ``v[10:7]``
   * - ``INDIRECT_ADDRESS``
     - 0
     - 0
     - half in the bitmap space, 0 for bits 31:0 of the 64-bit word
   * - ``INDIRECT_DATA``
     - 31:0
     - none
     - property value, or half of a bitmap word

``INDIRECT_ADDRESS`` keeps all of bits 12:0 as written. The bitmap space ignores bits 10:7. The frontier bit of
vertex v is in partition ``v[12:11]``, macro ``v[2]``, word ``v[10:7]`` of the region, and bit
``{v[6:3], v[1:0]}`` of the 64-bit word, so the half is ``v[6]``. A bitmap read returns 0 for a word that its
region's last invalidation cleared and that no update or write has set since. A bitmap write to such a word also
sets the other half of the word to 0.

.. list-table:: MBIST_STATUS, MBIST_FAIL0, MBIST_FAIL1
   :header-rows: 1
   :widths: 22 12 10 56

   * - register
     - bits
     - reset
     - field
   * - ``MBIST_STATUS``
     - 0
     - 0
     - ``done``, set when a run has finished since the last ``MBIST_START``
   * - ``MBIST_STATUS``
     - 1
     - 0
     - ``fail``, set when some fail bit is set
   * - ``MBIST_FAIL0``
     - 31:0
     - 0
     - bit k for macro k
   * - ``MBIST_FAIL1``
     - 11:0
     - 0
     - bit k for macro 32 + k

Macro index is ``11 * partition + k``, where k is 0 to 7 for banks 0 to 7, 8 and 9 for frontier macros 0 and 1,
and 10 for the queue. The done bit and the fail bits are ``hclk`` registers. ``MBIST_START`` clears them. They load
only on a synchronized rising edge of the core's done, and only while ``hclk`` sees the core out of reset, so an old
result stays until a new run ends or ``MBIST_START`` is written.

AHB-Lite responses
------------------

The slave takes an address phase when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are 1 (NONSEQ or SEQ).
IDLE and BUSY transfers get a zero-wait OKAY and do nothing. Every other data phase has at least one wait state,
so ``ahb_hreadyout`` and ``ahb_hrdata`` come from flops and a read sees the write of the transfer before it.
Responses are as follows:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - transfer
     - response
   * - read or write of ``ID``, ``STATUS``, ``FILL_VALUE``, ``INDIRECT_ADDRESS``, ``MBIST_*``
     - OKAY after one wait state. Writes to read-only registers are ignored.
   * - read of ``CONTROL``
     - OKAY after one wait state, data 0
   * - ``CONTROL`` write with one bit set, ``INDIRECT_DATA`` read or write
     - ``ahb_hreadyout`` low until the core has completed the command, then OKAY
   * - unmapped address, ``ahb_hsize`` other than 3'b010
     - ERROR
   * - ``CONTROL`` write with no bit or several bits set
     - ERROR, nothing is started
   * - ``MBIST_START`` while ``mbist_mode`` is 0
     - ERROR
   * - ``CONTROL`` write or ``INDIRECT_DATA`` access while the core is in reset (``STATUS.core_reset`` = 1)
     - ERROR
   * - ``CONTROL`` write or ``INDIRECT_DATA`` access during which the core enters reset
     - ERROR, ends the wait within 2 ``clk`` and 5 ``hclk`` cycles after ``rst_n`` falls

ERROR is the two-cycle AHB-Lite response after the wait state. In its first cycle ``ahb_hresp`` is 1 with
``ahb_hreadyout`` at 0, and in its second both are 1. ``ahb_hrdata`` is 0 for ERROR responses and has no meaning
for writes. A command completes as follows:

* ``START`` completes after the scan wait, the drain, the swap, the invalidation of the new next region and the
  start of the new scan.
* ``FILL`` completes after the scan wait, the drain and the 128-cycle fill.
* ``MBIST_START`` completes once the run has started, and you poll ``MBIST_STATUS`` for its end. During a run it
  restarts the march from its first element when the current element ends.
* An ``INDIRECT_DATA`` access completes after the drain, any scan wait and the maintenance access. A read returns
  the word in its data phase.

Where requests meet
-------------------

Updates to one vertex
~~~~~~~~~~~~~~~~~~~~~

Every accepted update is applied exactly once, to the result of the update to that vertex applied before it. None
is lost, duplicated or merged away, whichever ports or lanes the updates take and however close together they
arrive. This holds for one vertex offered on several ports in one cycle, for two updates on both lanes of a
partition in one cycle, and for an update that meets an earlier one still in its bank's pipeline. That update takes
the newest in-flight value of its word without a stall.

The order in which updates to one vertex are applied is one that the cluster chooses. The crossbar picks among the
ports by rotating priority, the two lanes of a partition advance independently, and the scatter unit resolves two
lane heads for one bank by rotating priority. Any order is therefore possible among the updates to a vertex that are
in flight together, including two updates from one edge port. An update that is accepted after another update's
property write is applied after it.

* Updates with one op commute, so their order is free. With min the result is the smallest of the old value and
  all update values, and the frontier bit is set exactly when that is below the old value. With add the result is
  the old value plus the sum modulo 2^32, and the bit is set exactly when some update value is not zero.
* With mixed ops on one vertex within an iteration, the result and the frontier bit are those of applying the
  iteration's updates one at a time in some order, any of the orders above. For example, with old value 10, min 5
  and add 3 give 8 or 5. Do not rely on one order. A testbench accepts any result that some permutation of the
  updates gives.

One bank in one cycle
~~~~~~~~~~~~~~~~~~~~~

A bank queue always takes one lane head a cycle, because its own head leaves in every cycle, and it takes both lane
heads when it holds fewer than ``BANK_QUEUE_DEPTH`` (2) updates. Otherwise one lane waits a cycle and gets priority
at the next conflict, so neither lane is starved. A full bank queue holds its lane, the lane FIFO fills, the
spine runs out of that lane's credits, and the edge buffers then drop ``ready`` on the ports whose updates wait. No
update is dropped. The cluster sustains 8 updates a cycle whenever each cycle's two updates to a partition go to
different banks, whatever their bank groups and whether or not they change a value. Up to four banks can set
frontier bits of one word in one cycle, and every bit is kept.

A read and a write of one word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A macro that reads and writes one word on the same edge returns unknown read data. A bank never uses that data,
because it forwards by word from the newest in-flight update to that word, both halves, and ignores the array's
data while such an update is in flight. Two updates to the two halves of one word therefore never disturb each
other. The frontier write-back never writes a word of the current region, which is the only region that the scanner
reads. Maintenance and BIST run only on a drained cluster, and the BIST engine never reads and writes one word in one
cycle.

On AHB, an ``INDIRECT_DATA`` write ends only after the macro has been written, so any later read of that word,
indirect or functional, sees the new value. A property write changes only its half of the bank word. A property
write through ``INDIRECT_DATA`` sets no frontier bit.

Register accesses during traffic and scans
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commands that touch the frontier wait for every partition's scan to end before they stop the updates, because the
edge tile may need its updates accepted before it takes more queue words.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - access
     - during update traffic
     - during a scan
   * - register other than ``CONTROL``, ``INDIRECT_DATA``
     - no effect on traffic
     - no effect on the scan
   * - ``START``
     - drain, then swap and scan. Updates accepted before the drain belong to the ending iteration.
     - waits, with updates still accepted, until the scan ends. No frontier bit is lost.
   * - ``FILL``
     - drain, then fill. No update meets the fill at a bank.
     - waits as for ``START``
   * - ``INDIRECT_DATA``, property space
     - drain, then access
     - does not wait. The scan goes on during the access.
   * - ``INDIRECT_DATA``, bitmap space
     - drain, then access
     - waits as for ``START``
   * - ``MBIST_START`` (``mbist_mode`` 1)
     - no traffic, because the update ports hold ready low
     - does not wait. Start no iteration in BIST mode.

A drain stops acceptance on every update port, waits until the stop has reached every ready flop and the last
possible acceptance has reached the in-flight count, then for that count to reach zero, then for every partition's
idle flag sampled at least one full flag round trip later. Ready is low on every update port from the stop until the
command has completed in the core. The queue links keep streaming throughout. A scan that has ended may still have words in its
queue when the next command runs. They are sent in order and are not affected.

With ``mbist_mode`` at 1 the macros belong to the BIST. Write only ``MBIST_START`` then, and read any register.
A ``START``, ``FILL`` or ``INDIRECT_DATA`` access still completes, but its effect on the memories and on a run in
progress is not specified.

If the edge tile never takes the queue words of a scan, a waiting ``START``, ``FILL`` or bitmap access holds the
bus with ``ahb_hreadyout`` low until it does.

Resets
~~~~~~

Hold each reset low for the longer of 17 ``clk`` cycles and 6 ``hclk`` cycles with both clocks running, alone or
together. At the rated clocks that is 15.5 ns. Either reset may be asserted
at any time. ``rst_n`` may also be released at any time, but ``hresetn`` must be released synchronously to ``hclk``,
as AHB-Lite requires.

.. list-table:: Minimum reset length
   :header-rows: 1
   :widths: 22 26 26 26

   * - reset
     - ``clk`` cycles
     - ``hclk`` cycles
     - at the rated clocks
   * - ``rst_n``
     - 17
     - 6
     - 15.5 ns
   * - ``hresetn``
     - 17
     - 6
     - 15.5 ns

A core reset must last 8 ``clk`` edges (7.3 ns) for the synchronizer, the reset pipeline, the partitions' input
registers and the fabric's view of the handshake, so that the core never replays the last command and the fabric
never takes a stale acknowledge. A fabric reset must last 3 ``hclk`` edges (7.5 ns) for the same reasons seen from
the other side. The specified lengths give about twice these figures.

Counting edges from the moment the reset pin falls or rises, the ports behave as follows.

.. list-table:: Ports around a reset
   :header-rows: 1
   :widths: 40 60

   * - event
     - ports
   * - ``rst_n`` falls
     - ``edge_update{i}_ready`` and ``edge_queue{p}_valid`` fall at once, without a clock edge, and stay low
       while ``rst_n`` is low. No update or queue word is transferred at any edge while ``rst_n`` is low.
   * - ``rst_n`` rises
     - ``edge_update{i}_ready`` rises on the 12th ``clk`` edge. With ``mbist_mode`` at 1 a BIST run starts from the
       10th. ``CONTROL`` writes and ``INDIRECT_DATA`` accesses get ERROR until ``STATUS.core_reset`` reads 0, at
       most 14.8 ns after ``rst_n`` rises.
   * - ``hresetn`` falls
     - ``ahb_hreadyout`` is 1 and ``ahb_hresp`` OKAY by the second ``hclk`` edge, as AHB-Lite requires in reset.
       A transfer started while ``hresetn`` is low is not defined, because the AHB masters are in reset too.
   * - ``hresetn`` rises
     - ``ahb_hreadyout`` is 0 from the release until the slave leaves reset on the third ``hclk`` edge. A transfer
       whose address phase starts in the first cycle after the release waits, is sampled on the fourth edge and
       completes normally.

While one domain sees the other in reset, it blocks the command handshake. The fabric stops waiting, and the access
ends with ERROR. The core offers no new command and drops the acknowledge of the command in progress, which still
runs to its end.

.. list-table:: What each reset does
   :header-rows: 1
   :widths: 18 41 41

   * - seen at
     - ``rst_n`` alone (core)
     - ``hresetn`` alone (fabric)
   * - update ports
     - ready low at once. Accepted updates not yet written are lost. An update in flight when the reset arrives
       may or may not have been written.
     - keep running
   * - queue links
     - valid low at once. Queue contents and the scan in progress are lost.
     - keep running
   * - properties
     - not reset. Write ``FILL`` before the first iteration.
     - unchanged
   * - frontier
     - both regions empty, region 0 current
     - unchanged
   * - AHB
     - ``CONTROL`` writes and ``INDIRECT_DATA`` accesses get ERROR, including one that is waiting.
       Other registers answer as usual and keep their values. ``STATUS.core_reset`` is 1.
     - ``ahb_hreadyout`` 1 and ``ahb_hresp`` OKAY, registers to their reset values. Start no transfer until
       ``hresetn`` is released.
   * - commands
     - a command in progress stops, and a fill may leave the banks partly filled
     - a command that the core has already taken completes in the core. One issued in the last cycles before the
       reset runs once or not at all, never twice.
   * - BIST
     - the run stops, ``mbist_done`` and ``mbist_fail`` go low. With ``mbist_mode`` 1 a new run starts when the
       reset ends. The ``hclk`` results keep their values.
     - the core's run goes on. The ``hclk`` results are cleared, and load when the run ends, or as the slave leaves
       reset if the run has already ended.
