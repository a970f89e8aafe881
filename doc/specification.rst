tomah-fc specification
======================

tomah-fc is the frontier-compaction and scatter cluster of a graph-analytics accelerator. The accelerator has 16
such clusters, each beside an edge-processing tile. A cluster owns 8,192 vertices of the current tile, in four
partitions of 2,048. In each iteration it scans its current frontier bitmap, streams the set vertices to the edge
tile as a dense queue, and applies the updates that the tile returns to the vertex properties. Every update that
changes a value sets the vertex's bit in the next frontier. The design is in ASAP7 at 1.1 GHz, with four hardened,
mirrored partitions around a spine, 44 register-file macros, memory BIST and full scan. The plan estimated about
125,000 cells as placed. The runs index gives the counts that the runs reached.

Each partition reads its current frontier 64 bits per cycle. A compactor turns each word into up to four vertex
indices per cycle and writes them to a dense queue, which streams to the edge tile over a 64-bit valid/ready link,
one link for each partition. Updates (vertex, 32-bit value, op) return over eight 48-bit valid/ready ports. The
spine's crossbar routes them by owner, two per cycle to each partition. In the partition a scatter unit steers them
into eight property banks, and each bank runs a read-modify-write with unsigned min or add modulo 2^32. The cluster
sustains 8 updates per cycle when banks don't collide. The ports, word formats and registers, and the outcome
wherever two requests meet, are specified in the tomah-fc interface document.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 30 16

   * - level
     - module
     - signoff name
     - instances
     - planned cells
   * - partition (hardened)
     - ``fc_partition``
     - ``fc_partition``
     - ``u_partition0`` NW R0, ``u_partition1`` SW MX, ``u_partition2`` NE MY, ``u_partition3`` SE R180
     - 27,000 each
   * - top
     - ``tomah_fc``
     - ``tomah_fc``
     - one, with ``u_spine`` and ``u_die_monitor``
     - 17,000 own

Partition p owns the cluster vertices with ``vertex[12:11]`` = p. The four partitions are one block, instantiated
without parameter overrides, so every size that can change is set in the package (``rtl/fc_pkg.sv``). The modes are
``func``, ``shift`` and ``bist``, and the clocks are ``clk`` and ``hclk``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 22 16 12 40

   * - clock
     - port
     - ``func`` and ``bist``
     - ``shift``
     - drives
   * - ``clk``
     - ``clk``, north edge of the spine
     - 909 ps
     - 10 ns
     - partitions, crossbar, macros, maintenance, MBIST
   * - ``hclk``
     - ``hclk``, south end of the spine
     - 2.5 ns
     - 10 ns
     - AHB-Lite slave and its register file

The two clocks are asynchronous. Single bits cross through two-stage synchronizers behind a wrapper (``fc_sync``).
Commands cross by a toggle handshake, with their payload held stable until the other side acknowledges. Crossing
paths are bounded by ``set_max_delay -ignore_clock_latency`` at one core period, with ``set_false_path -hold``, and
never by clock groups, so that every crossing path stays timed.

Clock trees
~~~~~~~~~~~

Inside a partition the clock enters at its pin band, and one tree reaches the registers, the clock gates of
synthesis and the gates in front of each macro's two clock pins. The macros have no tree of their own, so their
clocks follow the registers that feed them.

At the top the spine's tree and the partitions' trunk are built apart. Left to itself, the tree builder puts the
four partitions on one tree with the spine's clock gates and balances the spine to their insertion delay, which
left 131 ps between neighbouring spine flops. The partitions therefore get a placed trunk from the clock pin,
with a buffer at the pin, a repeater north of the keep-out for the south pair and one buffer between the pins of
each pair. Delay buffers then go one at a time ahead of whichever root is early, until the mean arrival at the
spine's registers and the mean arrival at the partitions' registers (the clock pin's arrival plus the mean of the
slow view's shortest and longest clock tree path) lie within 10 ps. Each buffer moves the gap by about 27 ps at SS,
so the gap can alternate around that bound. A buffer that widens the gap is therefore taken out again, and the loop
then ends at the narrower gap, which must lie within 15 ps. The transport registers and the partitions'
pin registers then share one arrival, so both directions of the partition boundary keep the budgets below.

Resets
~~~~~~

``rst_n`` (core) and ``hresetn`` (fabric) are active low. Each is asserted asynchronously and released through a
two-flop synchronizer in its own domain (``fc_reset_sync``). Everything behind the synchronizers uses synchronous
reset, because no ASAP7 scan flop has an asynchronous reset. The core reset reaches each partition through a
registered reset pipeline, and the partition registers it again at its pin. The spine leaves reset after every
partition, so it never sends to a partition that is still in reset. The minimum length of each reset, and what a
reset of one domain alone does, are given in the interface document (section Resets).

The core synchronizer's output is asserted together with ``rst_n``, without waiting for a clock edge, and it masks
every edge ready and queue valid. The edge ports therefore close at once, and no edge transfer is taken while
``rst_n`` is low. On the fabric side ``ahb_hreadyout`` is held low from the release of ``hresetn`` until the AHB-Lite
slave leaves reset on the third ``hclk`` edge after it, so a transfer started in the first cycle after the release
waits and then completes. ``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite requires, and may be
asserted at any time.

A toggle handshake must not replay a command when one side is reset. On reset, a side holds its toggle at its last
value until the other domain has blocked the handshake, and only then clears it. The other side resynchronizes its
reference while it is blocked, so the clearing edge is never taken as a new command.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 14 54

   * - mode
     - ``scan_en``
     - ``test_mode``
     - ``mbist_mode``
     - timed paths
   * - ``func``
     - 0
     - 0
     - 0
     - functional paths, through the BIST and maintenance muxes
   * - ``shift``
     - 1
     - 1
     - 0
     - scan chains at 100 MHz, ports at 45% of 10 ns
   * - ``bist``
     - 0
     - 0
     - 1
     - march paths from the spine controller to every macro at 1.1 GHz

``test_mode`` and ``mbist_mode`` are static. They may change only while ``rst_n`` is asserted.

Update path
-----------

The crossbar takes up to two updates a cycle for each partition from any of the eight edge buffers, picked by
rotating priority. Each partition has two input lanes. Each lane has a credit count in the spine and a FIFO of
``LANE_FIFO_DEPTH`` (8) entries in the partition, which covers the credit round trip (section Pins and mirroring), so
both lanes can run at full rate. The scatter unit moves each lane's head into one of eight bank queues
of ``BANK_QUEUE_DEPTH`` entries.

``BANK_QUEUE_DEPTH`` is the per-bank pending-update depth. It may lie between 2 and 8, and it is set to 2. A bank
issues its queue head in every cycle without a stall, so the depth costs area but not throughput. Each entry holds
41 flops (op, ``v[10:3]`` and value). The bank index ``v[2:0]`` is not stored, because the bank implies it. Depth 2
brings the placed partition nearest the plan's 27,000 cells, and the workload run (``+test=workload``) still
sustains 8 updates a cycle at that depth. The record Partition placement and the pending-update depth compares
run P1 at depth 4 with runs P2 and P3 at depth 2. You change the depth only in the package.

A bank queue always takes one push, because its head leaves in the same cycle, and it takes a push from each lane
when it holds fewer than ``BANK_QUEUE_DEPTH`` entries. Two pushes in one cycle enter lane 0 first, and that is the
order in which the bank applies them.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - clock edge
     - stage
     - place
   * - 0
     - update accepted into the edge buffer
     - spine, north edge
   * - 1
     - crossbar grant and output register
     - spine, north of the keep-out
   * - 2
     - transport register against the partition's pin band
     - spine
   * - 3
     - lane FIFO entry, bypassed when empty
     - partition, at the pins
   * - 4
     - bank queue entry, bypassed when empty
     - partition
   * - 5
     - read address latched by the bank
     - bank macro
   * - 6
     - 64-bit read data registered
     - beside the bank
   * - 7
     - merged result registered
     - partition
   * - 8
     - write latched by the bank, frontier bit queued
     - bank macro

An update reaches its property write 8 cycles after acceptance, against the specification's limit of 10
(``make check-latency`` measures it from every port to every bank). The two spare cycles are kept for transport
stages that placement may need. The read data register holds the whole 64-bit word beside the macro, so the macro
access and its wire end at a register. The half select is the first step of the compute stage. The BIST comparator
reads the same register, so BIST adds no load to the read path and tests both halves in one read.

Forwarding
~~~~~~~~~~

A bank word holds two vertices. The compute stage takes the old word, both halves, from the newest of three
in-flight copies. These are the result register, which holds the update issued one cycle earlier, and two
write-history registers, which hold the words written at the last two edges. Only when none of them matches the
word address ``v[10:4]`` does it use the read data register. The third copy is needed for correctness, not for
speed. An update whose read is latched at edge e meets at that edge the write of the update issued three cycles
before it, and the macro returns unknown data when one word is read and written on the same edge. The match is on
the word and never on the vertex, because an update to the other half of a word being written would otherwise merge
with that unknown data or with a stale half. A second update to a vertex therefore merges with the forwarded value
in the next cycle without a stall, and a bank's property writes leave it in the order in which its queue took them.
The write carries the merged word with a mask over the updated half.

Frontier bit-set buffer
~~~~~~~~~~~~~~~~~~~~~~~

Each frontier macro has a bit-set buffer with a 64-bit dirty mask for every word of the next region (16 words, 1,024
flops). A bank sends a changed update's word ``v[10:7]`` and position ``v[6:3]``, and the frontier takes ``v[1:0]``
from the bank's port index, so every mask bit has exactly one requester. A changed update ORs its bit into its
word's mask, so up to four banks set bits in one cycle and no bank waits for the buffer. Each cycle the buffer writes
one dirty word to the macro by masked write, with the dirty bits as the mask, and clears only the bits that it
wrote. A set that arrives in the write-back cycle for the same word stays dirty. The word to write back is picked
round robin from a pointer that moves past the word just written, so no word starves while other banks keep
setting bits. The next bitmap is the macro's next region together with the dirty masks. Banks therefore collide
only when two updates reach one bank in the same cycle, and 8 updates a cycle are sustained whenever each cycle's
two updates to a partition go to different banks.

Regions 0 and 1 of each frontier macro swap between current and next at each iteration. A flop per word marks the
word valid, so clearing a region takes one cycle. The first masked write to an invalid word writes the whole word
with only the new bits set.

Drain
-----

The spine counts updates in flight, from acceptance at an edge port until the partition reports the property write
with a ``write_done`` pulse. Updates in the edge buffers, the crossbar and the transport registers are counted, so
none of them can cross a region swap or a fill. A drain stops acceptance and then waits in three steps.

1. It waits until the stop has reached every ready flop and the last acceptance that was still possible has reached
   the count. With the stop register set at edge t, S register stages from it to the ready flops and C edges from
   an acceptance to the count register, the last acceptance is at edge t+S+1 and is counted after edge t+S+1+C.
   In the RTL S is 2 and C is 4, and the zero test (``STOP_SETTLE`` of 10 cycles, then the zero flag and its
   register beside the sequencer) reads the count after edge t+S+3+C, two cycles later than the minimum.
2. It waits for the count to reach zero.
3. It samples every partition's idle flag, first at least one flag round trip after the zero (``IDLE_SETTLE``, 8
   cycles, for the command's delay to the partition and the flag's delay back), and then in every cycle until all
   four read idle.

The idle flag covers the lane FIFOs, bank queues, bank pipelines, maintenance and the bit-set buffers. The buffers
must be in it, because a group's dirty masks can need up to 16 more cycles after the count has reached zero. The
scanner is not in it. A drain of an idle cluster takes the same steps, because an update can still be accepted in the
cycles before the stop reaches the ready flops.

Frontier scan and queue
-----------------------

An iteration starts on the ``START`` command. The spine waits until no partition is scanning, with updates still
accepted, then drains, swaps the regions, invalidates the new next region, and resumes. Starting during a scan
would discard the part of the current region that had not been read. Waiting before the drain, not after it, keeps
the cluster from deadlock when the edge tile needs its updates accepted before it takes more queue words.

``START`` completes ``START_SETTLE`` (24) cycles after the spine sends the iteration start, which is longer than the
round trip through a partition's ``scan_busy`` flag. A following ``START`` or frontier access therefore always sees
the new scan. The wait must cover at least the command's delay to the partition and the flag's delay back, or a
second ``START`` reads a stale flag and reaches a partition in mid-scan. Acceptance resumes when the command
completes.

Each partition then reads its 32 current words, word w of frontier macro 0 before word w of macro 1, and word w
before word w + 1. The compactor turns each word into up to four vertex indices a cycle in three stages. These are
a prefix count of the set bits, the selection of up to four bits by rank, and the packing of leftovers into full
queue words. The scanner holds a word for one cycle or for a quarter of its set bits, whichever is more, and stops
while the queue lacks room for the words inside the compactor. A scan therefore takes from 32 cycles for an empty
frontier to at least 512 cycles for a full one.

The queue macro is a 64-word FIFO whose head is read ahead into an output register. Each partition's queue streams
on its own link, with credits from an output buffer of ``QUEUE_BUFFER_DEPTH`` (9) words at the north edge that
drives ``edge_queue{p}``. The partition sends each slot's ``vertex[12:11]`` as 0, and the spine writes the partition
index into them in every valid slot.

Spine, control and test
-----------------------

From north to south the spine holds the edge buffers, the crossbar, the transport registers, the keep-out, then the
AHB-Lite slave and its register file, the maintenance sequencer, the MBIST controller, the reset synchronizers and
the test ports.

Maintenance
~~~~~~~~~~~

A fill, and an indirect access to a frontier macro, first waits for the scan to end with updates still accepted,
then drains the cluster, uses the macros' maintenance port, and resumes when the partition reports the access done.
An indirect frontier access during a scan would take the macro's read port from the scanner, which is why it waits.
A property access drains without waiting for a scan, since the scanner never uses a bank. The scan may stall on a
full queue during that drain, but the idle flag does not include the scanner, so the drain completes and the scan
resumes afterwards. A property access or a fill switches only the eight banks to their maintenance port, and a
bitmap access only the two frontier macros, so the scanner and the queue keep their own ports. A fill writes
``FILL_VALUE`` into both halves of every bank word in 128 cycles and invalidates both frontier regions.

Memory BIST
~~~~~~~~~~~

The MBIST controller broadcasts march elements over a pipelined command bus to one engine in each partition. With
``mbist_mode`` at 1 every macro's alternate port is switched to the engine. The engine runs each element on its 11
macros in parallel and compares the registered read data. The march is March C- on a solid background and then on a
checkerboard, whose last two read elements also write the inverse and then the background back by masked halves,
and a last read of it. The 64-word macros skip addresses 64 to 127. The engine gives each read and each write its
own cycle, so it never reads and writes one word in the same cycle. A masked element writes each word twice, once
under each half's mask, and each write carries the half that its mask excludes inverted. An ascending masked element
writes the low half first and the high half second; a descending one writes the high half first and the low half
second. A write-mask bit stuck at 1 takes the data of every write, so its bit ends with the second write's
inverted half whenever its own half is written first: a low-half bit fails the read of element 13 and a high-half
bit the read of element 14. A bit stuck at 0 keeps its old value and fails the first read after a write of the
other value.

.. list-table::
   :header-rows: 1
   :widths: 10 20 52 18

   * - elements
     - background
     - operations (0 is the background, 1 its inverse)
     - cycles per address
   * - 1 to 6
     - solid
     - up w0 (also clears the fail bits), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up r0
     - 1, 2, 2, 2, 2, 1
   * - 7 to 11
     - checkerboard
     - up w0, up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0)
     - 1, 2, 2, 2, 2
   * - 12
     - checkerboard
     - up (r0, w1 in two masked writes, low half then high half)
     - 3
   * - 13
     - checkerboard
     - down (r1, w0 in two masked writes, high half then low half)
     - 3
   * - 14
     - checkerboard
     - up r0
     - 1

Every element steps through 128 addresses, so the operations take 26 x 128 = 3,328 cycles. Each of the 14 elements
adds the round trip of its command and its done pulse through the spine and partition registers, and the result
settles for three cycles, so a run stays far below the specification's limit of 20,000 cycles. The MBIST run
(``+test=mbist``) measures the whole run from the rise of ``rst_n`` to ``mbist_done``, 3,509 cycles.

Each engine returns 11 sticky fail bits and a done pulse for each element. The controller drives ``mbist_done``, and
``mbist_fail`` follows the OR of the sticky fail bits of the run in progress. The done flag and the 44 fail bits that
AHB reads are ``hclk`` registers, cleared by ``MBIST_START`` and loaded only on a synchronized rising edge of the
core's done while ``hclk`` sees the core out of reset. A second run or a core reset can then never be read as a
result. With ``mbist_mode`` at 1, a run starts when the core reset ends and at each ``MBIST_START``, and the update
ports hold ready low. An ``MBIST_START`` during a run restarts the march from its first element when the current
element ends.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Scan is full. Synthesis maps flops to plain DFFs, and the flow swaps them to ``SDFHx1`` (QN only, so chains invert)
at the floorplan stage, stitches them by location at placement, and stitches them again by leaf clock net after the
clock tree. The RTL declares the scan ports, leaves ``scan_in`` unread and ties ``scan_out`` to 0 in the spine and in
each partition, and the flow connects them. Chains stay in one clock domain and hold at most 700 flops, so no lockup
latch is needed. Each partition has ``PARTITION_SCAN_CHAINS`` (13) chains on its own ports, which pass straight to
top ports, and the spine has 8 core chains and one fabric chain, 61 in all. The counts come from the first synthesis
with 10% headroom.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - chains
     - flops at the first synthesis
     - with 10% headroom
     - chains of at most 700
   * - each partition
     - 8,214
     - 9,035
     - 13
   * - spine, ``clk``
     - 4,460
     - 4,906
     - 8
   * - spine, ``hclk``
     - 251
     - 276
     - 1

Reset synchronizer flops stay out of the chains, and ``test_mode`` bypasses them. The chain lengths of the
delivered layouts are given in the integration notes (section Scan).

Clock gates are ``ICGx1`` cells inserted by the synthesis ``clockgate`` pass, with ``SE`` on ``scan_en``. The pass
moves a flop's enable onto the gate and leaves its synchronous reset behind it, so it gates only registers without a
reset. Control registers with a reset stay ungated, because a closed gate would keep them from ever seeing their
reset. The four-state reset check runs on the synthesized netlist as well as on the RTL. Each macro's read and write
clocks are gated on their enables inside its wrapper, by ``ICGx1`` cells with ``SE`` on ``scan_en``.

Memories
--------

All 44 macros are the kit's 1R1W register files with both clock pins on ``clk``. Each is behind a wrapper that holds
the mux for the BIST and maintenance port and the two clock gates. The project writes the behavioural models,
because the kit's models have other ports. A model returns unknown data for a read of the word written on the same
edge, and an unknown write enable or address corrupts the whole array. For the testbench the models also carry a
fault hook (``fc_fault_pkg``), which sticks one read-data bit at one address or one write-mask bit, in one model or
in every model of a kind.

.. list-table::
   :header-rows: 1
   :widths: 26 22 16 36

   * - instances per partition
     - macro
     - size (um)
     - contents
   * - ``u_bank0`` to ``u_bank7``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - properties. Bank ``v[2:0]``, word ``v[10:4]``, half ``v[3]``.
   * - ``u_frontier0``, ``u_frontier1``
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - bitmaps of banks 0 to 3 and 4 to 7. Region r is words 16r to 16r + 15, word ``v[10:7]``, bit
       ``{v[6:3], v[1:0]}``. Words 32 to 63 are unused and still tested.
   * - ``u_queue``
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - dense queue, 64 words of four indices

Here ``v`` is ``vertex[10:0]``. After a core reset region 0 is current and region 1 next, and both are empty.

Floorplan
---------

The outline is near square with a vertical spine. Partitions stand two a side, and the right pair is mirrored about
the vertical axis so that every pin band faces the spine. The south pair is mirrored about the horizontal axis so
that every pin band also starts at the die's horizontal centre line, where the crossbar is. The delivered outlines,
pin positions and keep-out position are given in the integration notes (sections Outline and pins, and Die
monitor).

Partition outline
~~~~~~~~~~~~~~~~~

The 54% utilization is measured on the placed partition, so the core is sized from the placed cell area, with
scan, hold buffers, the clock tree and repair in it, and not from synthesis. The floorplan script computes the
core from the placed cell area that it is given. Its height is set by a column of four banks, 4 x 33.6 = 134.4 um,
with 4.32 um above and below it, which gives 143.1 um on the row grid. The width follows from the area.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - plan estimate
   * - standard cells
     - 27,000
   * - standard-cell area (um2)
     - 5,368 placed, from 4,400 synthesized and 22% growth
   * - hold buffers, about five at each of 1,578 macro inputs (um2)
     - 575
   * - macros, 8 x 280.9 + 3 x 234.1 from the LEF (um2)
     - 2,949
   * - core at 54% (um)
     - 115.3 x 143.1

The partition maps to many more cells than the estimate, because the bank pipelines carry whole 64-bit words so
that they can forward by word, and the two bit-set buffers hold 1,024 flops each. The outline was therefore sized
again at RTL freeze from run P9, whose layout held the clock tree and hold repair. The partition's cell count stays
within the specification's limit of 54,000.

Macro columns
~~~~~~~~~~~~~

Macros keep R0 or MY inside the partition, so their M4 pins stay on a vertical edge, and they stand in columns with
their pin edges facing logic. Each macro has a 1.08 um halo. Every macro input needs room for about five hold
buffers at its pins, so shared nets such as the bank write data halves and masks are buffered before they fan out.
The bank channel is sized from the cells of the eight banks, grown as the whole partition, at 65% density. In
partition coordinates (spine to the east, centre line to the south, as for ``u_partition0``), the columns are as
follows, from the west edge of the core.

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - width (um)
     - contents
     - orientation
   * - 8.36
     - column A, banks 0 to 3 from the south, 4.32 um above the core's south edge
     - MY, pins east
   * - from the bank cells
     - bank channel, with the pipelines of the eight banks and each read data register within 20 um of its macro
     -
   * - 8.36
     - column B, banks 4 to 7, beside banks 0 to 3
     - R0, pins west
   * - 8.36
     - column C, back to back with column B, with the queue, frontier macro 1 and frontier macro 0 from the north
     - MY, pins east
   * - the rest
     - lane FIFOs, scatter, bit-set buffers, scanner, compactor, maintenance, BIST engine and the port registers
     -

Column C faces the logic at the pin band, and the scanner and compactor sit between it and the pins. The eleven
macros may be placed by simulated annealing over sequence pairs instead of this hand layout. Miki, Hiroyasu and
Murakami, "Consideration of Appropriate Temperature for SA in Rectangle-Packing", give the sequence-pair
representation in section 3.2 and compare temperature schedules in section 4.3. Any packing must keep the column
rules above.

Die
~~~

The die is two partition widths and the spine across, and two partition heights and one plain channel up. The plan
gives the spine about 60 um and the plain channel between the north and the south partition of each side about
10 um, against the specification's limit of 12 um. The 30 x 30 um keep-out (``u_die_monitor``) is centred in the
spine across, with its north edge level with the south partitions' north edge, just south of the centre line. It
leaves a side channel of about 15 um on each side of it. The side channels belong to the spine, not to the plain
channels between partitions. They hold the south partitions' transport registers and carry their buses, and the
spine's control buses to the north partitions.

The edge ports and ``clk`` leave through the north edge of the spine, and the AHB, scan, BIST, reset and fabric
ports through its south edge. The keep-out holds the die's thermal sensor and process monitor, which another team
supplies. It is clear on M1 to M7. Its black-box view, which the project writes, has supply pins only and
obstructions on M1 to M7 over the whole outline.

Pins and mirroring
~~~~~~~~~~~~~~~~~~

A partition's pins are 90 lane, 10 credit and write-done, 66 queue, 80 maintenance, 21 BIST, 26 scan, 3 control,
and 5 clock, reset and test pins. They lie on M4 on the partition's east edge, nine tracks (0.432 um) apart, in
data-flow order from the south. The order is lanes in, credits and write-done, control, clock and reset,
maintenance, BIST, test and scan, then the queue. The lanes therefore sit next to the centre line and the crossbar,
and the queue furthest from it.

The north edge has no top-level channel above the partitions, so the 400 update pins, the 264 queue pins and
``clk`` all fall within the spine, alternating between M5 and M7. From west to east they are queue links 0 and 1,
update ports 0 to 3, ``clk``, update ports 4 to 7 and queue links 2 and 3, so each queue link ends on its own
partitions' side. The south edge holds the scan pins of the west partitions, the AHB-Lite port, ``hclk`` and
``hresetn``, the reset and test pins, the spine's scan pins and those of the east partitions, from west to east.

Mirroring the right pair about the vertical axis moves its pins to the west edge but keeps their order from south
to north. Mirroring the south pair about the horizontal axis is what brings its lanes next to the centre line, and
it reverses the order of the pins along the edge. The spine therefore sees the south partitions' pins in the
opposite order to the north partitions'. Each partition's transport registers are placed against its own lane pins,
so the reversal costs only the last few microns of wire. The south partitions' queue pins lie furthest from the
north edge, so their queue words must not cover more than 150 um of the spine between registers.

Each credit count covers its whole loop, so both lanes and the queue link run at one word a cycle. A queue credit is
held from the clock edge at which the queue macro is read. The word then passes the read-ahead register, the
partition's output flop, the spine's transport register and the north buffer's output register, is taken by the
edge tile, and its credit pulse passes the transport register, the partition's pin register and the count. The
next read on that credit comes 9 edges after the first, which sets ``QUEUE_BUFFER_DEPTH`` to 9: one word in the
north buffer's output register and 8 in its entries. A lane credit is held from the edge at which the crossbar's
lane register loads. The update passes the transport register into the lane FIFO's head, leaves it, and its
credit pulse passes the partition's credit flop and the transport register into the count. The next send on that
credit comes 6 edges after the first, within the 8 of ``LANE_FIFO_DEPTH``.

Power
-----

A partition has M1 and M2 rails, M5 and M6 straps at 5.4 um, and ``VDD`` and ``VSS`` pins on M6. The macros' M4
supply stripes are crossed by M5 straps at 2.16 um. The top has M1 and M2 rails and M5 and M6 straps in the spine,
M7 straps over everything that reach the partitions' M6 pins, and an M8 and M9 mesh fed at the bumps. The mesh is
fed at bump positions given as ``power.sources``, not over every strap. The strap pitches of the top and the bump
grid are given in the integration notes (section Power).

The static IR-drop limit of 3% per rail is shared between the levels, because their drops add. A partition may drop
1% (7 mV at the typical corner's 0.70 V) and the top 2% (14 mV). Each macro counts as 2.0 mW, which signoff adds to
its Liberty view's 1.345 pJ for each edge of each clock pin. Ungated at 1.1 GHz each macro's two clock pins would
draw 5.9 mW, so the 44 macros would draw about 260 mW and 88 mW on top, about 350 mW. That is over 4 W/mm2 on the
partitions' area, which would put the top's drop well beyond its 2% share. The read and write clocks of every macro
are therefore gated on access. On the workload a bank clocks each pin in about one cycle in four, so its clock pins
draw about 1.5 mW instead of 5.9 mW. These power figures rest on the typical-only register-file views and are
estimates. The bumps are spaced so that the top's share of the drop holds at this density.

Timing budgets
--------------

Setup is timed at SS, 0.63 V and 100 C, and hold at SS and at FF. The register-file macros have only a typical view,
so their cell delays are derated by 10% on both edges. Every figure below that includes a macro is an estimate on
that view.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - budget
   * - core period
     - 909 ps
   * - setup uncertainty, hold uncertainty
     - 27 ps, 8 ps
   * - on-chip variation
     - 5%
   * - macro access, 218 ps derated by 10%
     - 240 ps (estimate), ending at a read data register within 20 um
   * - macro input setup and hold
     - 50 ps each from the typical view (estimate), hold met at every corner
   * - compute stage
     - the whole cycle for half select, forwarding mux and a 32-bit add or compare
   * - crossbar stage
     - the whole cycle for a two-of-eight pick and an 8:1 mux of 45 bits
   * - transport stage
     - at most 150 um of wire
   * - edge ports
     - 360 ps outside, 522 ps inside after uncertainty
   * - AHB-Lite ports on ``hclk``
     - 1.25 ns outside, 1.22 ns inside after uncertainty
   * - test ports, shift mode
     - 45% of 10 ns outside
   * - test ports, ``func`` and ``bist``
     - 45% of 909 ps outside, 473 ps inside after uncertainty
   * - partition inputs and outputs
     - 60% of the period (545 ps) outside, 337 ps inside after uncertainty
   * - clock-domain crossings
     - one core period, ``-ignore_clock_latency``, no hold check
   * - ``rst_n`` and ``hresetn`` outside shift mode
     - one core period, ``-ignore_clock_latency``, no hold check, since they reach only the synchronizers' clears
   * - ``hresetn`` to ``ahb_hreadyout``
     - 1.5 ns pin to pin, so the master sees ``ahb_hreadyout`` fall within the ``hclk`` cycle of the release
   * - ``scan_in`` in ``func`` and ``bist``
     - false path, allowed only while ``scan_en`` is held at 0 and every scan input reaches SI pins alone, which
       a check in ``constraints/scan_inputs.sdc`` enforces

A partition's input and output delays are each 60% of the period, so the partition needs only registers within
about 15 um of its pins, and the spine gets the rest of each cycle for its wire. Each level is first closed against
its own budgets. Flat timing then runs across both levels with extracted parasitics.

Verification
------------

The specification and a reference model come before the RTL. The self-checking top-level testbench is written from
this specification by someone other than the RTL's author and checks every port against the model. It prints
``FIGURE update_rate`` and ``FIGURE bist_cycles`` and ends with ``BENCH PASS`` and exit status 0. The first failed
check prints ``BENCH FAIL`` with the test, the time and the ``clk`` cycle, and stops the simulation with ``$fatal``,
so the exit status is 1. The bench check of the signoff command runs the twelve plusarg sets below. You can repeat
each run alone with its plusargs, and each of the six directed tests alone by its name (``+test=lane_fifo_full``).

Each test has a watchdog of 400 us of simulated time, or 900 us for ``mbist``, ``mbist_reset`` and ``mbist_mask``,
counted from its start. A directed part sets its own deadline when it starts, and the watchdog wakes at the new
deadline whether it lies earlier or later than the old one. ``+watchdog_part=NAME +watchdog_us=T`` gives the test or
directed part NAME a deadline of T us instead, which the bad case of ``make ci-bench-status`` uses.

The reset runs place a reset in every cycle near the start and the end of each command and in every fourth cycle
between. ``+reset_sweep=full`` places it in every cycle of each command instead, which takes the three reset runs
about 1.6 times as long. The twelve runs take about 28 s of the bench's 40 s in the signoff command's build, and
about 34 s with the full sweep, which leaves too little margin on a shared machine. The full sweep therefore runs
only in ``make bench-reset-sweep``, a step of ``make signoff``. The signoff command's bench check and CI run the
normal sweep.

Bench runs
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bench run
     - covers
   * - ``+test=workload``
     - Three phases of collision-free traffic, two updates per partition and cycle to different banks. The first
       keeps one bank group with every min lowering its value, the second one bank group with every add changing
       it, and the third any group with random values. It measures ``update_rate`` (at least 8 required) and gives
       the activity for power. Then come eight bursts of 48 updates on two ports of each partition, each burst with
       two pairs that collide on one bank and each taken in at most 25 cycles (``+test=lane_conflicts`` runs them
       alone).
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - Updates to one vertex and to both halves of one word at distances of 0 to 3 cycles, from both lanes in one
       cycle. Then random traffic with gaps, queue back pressure, a tile that answers each queued vertex with an
       update, and six iteration starts during traffic.
   * - ``+test=scan``
     - Scans of an empty, a sparse and a full frontier, a property access in mid-scan, every link held off in
       mid-scan with a bitmap read that must wait for the scan, ``START`` in mid-scan while the tile answers
       every vertex, and three near-full frontier words per partition whose bit ranks carry into the upper groups.
   * - ``+test=access``
     - The register file, writes to read-only registers, unmapped addresses and sizes, bad ``CONTROL`` writes,
       pipelined transfers, fills, indirect property and bitmap access, the invalid-word rule, core accesses
       while the core is in reset, and complementary halves of one word written one after the other in every bank.
   * - ``+test=drain``
     - ``START``, ``FILL``, an indirect property access and an indirect bitmap access issued at each offset from 4
       cycles before to 9 cycles after the last accepted update.
   * - ``+test=reset_core +seed=3``
     - A core reset of minimum length in a property read, a fill, a ``START`` and a property write, with and
       without traffic, in every ``clk`` cycle of the first and last 24 cycles of each command and in every fourth
       cycle between (every ``clk`` cycle with ``+reset_sweep=full``), and six more from random states. It checks
       that no port takes a transfer after ``rst_n`` falls, and an access and offered updates in the first cycle
       after the reset ends. ``rst_n`` falls at a random point of a ``clk`` cycle, but never within 1 ps of a
       rising edge, where the bench could not tell whether an update was taken before the fall.
   * - ``+test=reset_fabric +seed=4``
     - A fabric reset of minimum length in the same four commands, in every ``hclk`` cycle of the first and last 10
       cycles of each command and in every fourth cycle between (every ``hclk`` cycle with ``+reset_sweep=full``),
       with traffic. It checks that each command runs once or not at all, that updates are accepted during the
       reset, and a register read in the first ``hclk`` cycle after the release.
   * - ``+test=reset_both +seed=5``
     - Both resets at minimum length with a random skew, at the same offsets as ``+test=reset_fabric`` (every
       ``hclk`` cycle with ``+reset_sweep=full``) and from random states, with an access in the first cycle after
       each reset ends.
   * - ``+test=mbist``
     - The run that starts at the end of the core reset, with updates offered and refused. It measures
       ``bist_cycles``. Then stuck bits in the low half of every bank, in both halves of one bank word, and in
       every 64-word macro at an address only BIST uses, a fault-free run straight after a failing one, and the
       return to functional mode.
   * - ``+test=mbist_reset``
     - Back-to-back runs, each with a fault, and a core reset in each cycle from 3 before to 12 after the expected
       done while AHB polls the results.
   * - ``+test=directed``
     - The six directed tests below in one run, in this order. Before each test after the first, both resets are
       applied as at power-on. Each test keeps its own watchdog and checks, and the run fails as soon as one of
       them fails.

       * ``start_back_to_back`` issues two ``START`` writes with no other command between them, the second
         pipelined behind the first or 0 to 7 ``hclk`` cycles after it, on sparse and dense frontiers and with the
         tile answering. Both scans and the region in ``STATUS`` are checked.
       * ``lane_fifo_full`` sends updates on both lanes of every partition to one bank until the lane FIFOs are
         full, on three banks, with a property read drained in mid-burst. A partition may take at most one update
         a cycle more than the 26 that its lane FIFOs, bank queue and two ports hold.
       * ``drain_stop`` issues ``START``, ``FILL``, a property read and a bitmap read into updates on every port in
         every cycle, and on an idle cluster with single updates taken 1, 2 and 3 cycles before the ports close.
         Each result must hold every update taken before the closure.
       * ``mbist_mask`` starts in functional mode. It finds the macro that each bank and frontier model stands for
         by property and bitmap reads that return the model's number, then sets ``mbist_mode`` inside a core
         reset. Between fault-free runs it sticks a write-mask bit at 0 and at 1 in each half of every macro of
         each kind at once, which must give exactly that kind's fail bits. Then each of the 44 macros gets a
         stuck bit alone, taking the low and the high half, stuck at 0 and at 1, in turn, and one bank and one
         frontier macro get two faults, one after the other. Each must give exactly that macro's fail bit. No
         indirect access reaches a queue macro, so a queue model must give the queue bit of a partition that no
         other queue model gave.
       * ``queue_rate`` fills the cluster, adds 1 to every vertex at 8 updates a cycle, and 40 cycles later writes
         ``START`` with every queue link's ready held at 1. Each link must carry its 512 words in bitmap order,
         within 512 cycles from the first to the last.
       * ``reset_release`` releases ``rst_n`` at seven points of the ``clk`` cycle and ``hresetn`` at seven points
         of the ``hclk`` cycle. ``edge_update{i}_ready`` must rise on the 12th ``clk`` edge after ``rst_n`` rises.
         ``ahb_hreadyout`` must be 0 until the third ``hclk`` edge after ``hresetn`` rises, and an ``ID`` read
         presented in the first cycle must be sampled on the fourth with OKAY.

Every run also checks that ``mbist_done`` and ``mbist_fail`` are 0 from the fourth ``clk`` edge of a core reset, for
100 cycles after it ends, and whenever ``mbist_mode`` has stayed 0 since the last reset.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check the update protocol before its RTL. ``make model`` runs both outside CI and fails on any
error, deadlock or liveness failure, and ``make -C model model-faults`` runs ten deliberately broken variants and
fails unless each one is caught. The bank model follows one bank's read-modify-write pipeline cycle by cycle, with
its queue, forwarding and bit-set buffer, and checks every written value and frontier bit against the updates in
acceptance order. The credit and drain model follows the credit flow from the crossbar to a bank with the in-flight
count, the drain, the scan wait and the commands, and checks that every command completes.

.. list-table::
   :header-rows: 1
   :widths: 16 44 12 10 8 10

   * - model
     - size checked
     - states
     - time
     - result
     - faults caught
   * - ``bank_pipeline.m``
     - queue depth 2, three vertices in two words, values 0 to 2 with min 0, min 1 and add 1 modulo 3, five
       updates, one other bank of the group setting bits
     - 6,293,776
     - 158 s
     - pass
     - 5 of 5
   * - ``credit_drain.m``
     - one lane, FIFO depth 2, bank queue depth 2, three pipeline stages, up to 16 dirty words, a scan of two words
       into a one-word queue, ``START`` and a property access
     - 515,595
     - 37 s
     - pass
     - 5 of 5

The models fixed these rules, which the sections above state:

* Forwarding is three deep and by word, and the third copy is needed because a same-word read and write returns
  unknown data. Forwarding from the array, over two earlier updates only, or by vertex each gave a wrong property.
* A set that arrives in the write-back cycle of its word stays dirty, and a masked write to an invalid word writes
  the whole word.
* The zero test may read the count no earlier than after edge t+S+1+C. The model passes at exactly that minimum and
  fails one cycle earlier, with a counted update still in the spine at the idle wait.
* The idle flag includes the bit-set buffers, and it is sampled at least one flag round trip after the zero.
* ``START``, ``FILL`` and bitmap accesses wait for the scan with acceptance on. Stopping acceptance first deadlocks
  when the tile takes a queue word only after its update is accepted.
* A command that starts a scan holds the spine until the partitions' scan flags have been seen, for at least the
  command's delay plus the flag's delay. The model passes at exactly that wait and fails one cycle shorter.
* A lane credit returns when an update leaves the lane FIFO, never on entry.

.. list-table:: Counterexamples and the runs that repeat them
   :header-rows: 1
   :widths: 50 50

   * - broken variant and what the model found
     - bench run
   * - Forwarding from the array, forwarding over two updates, forwarding by vertex. Each lost an update or
       consumed unknown data.
     - ``+test=random +seed=1`` and ``+seed=2`` (distances 0 to 3, both halves of one word)
   * - A set dropped in the write-back cycle of its word.
     - ``+test=scan`` (full frontier, two banks of a group setting bits in one word)
   * - A masked write merged into an invalid word.
     - ``+test=access``
   * - Count tested as soon as the stop is raised, and an idle flag without the bit-set buffers.
     - ``drain_stop`` in ``+test=directed``, and ``+test=drain``. Neither RTL variant is caught (see Known
       limitations).
   * - Acceptance stopped before the scan wait, which deadlocks.
     - ``+test=scan``, ``+test=random``
   * - Scan wait cleared on the first low flag.
     - ``start_back_to_back`` in ``+test=directed``, and ``+test=scan`` (``START`` in mid-scan). The RTL variant is
       not caught (see Known limitations).
   * - Lane credit returned on entry.
     - ``lane_fifo_full`` in ``+test=directed``. The RTL variant fails it at cycle 354 alone and at cycle 8564 in
       ``+test=directed``. No other run catches it.

The models leave out the following. The bank model has one bank, three vertices and five updates, and every
property starts at the largest value. The other banks of the group appear only as set requests into one frontier
word. It does not model maintenance or BIST access to the bank. It takes two pushes only into an empty queue, where
the RTL takes them into any queue that holds fewer than ``BANK_QUEUE_DEPTH`` entries, and it writes the whole merged
word where the RTL masks the updated half. Neither difference changes the array contents or the sequences of issues
that the pipeline can see. The drain model has one lane and one bank, a one-entry edge buffer, delays of two stages
where the RTL has more, a bit-set buffer reduced to a count of dirty words, and the scan reduced to two queue words
into a one-word queue. Neither model checks throughput, the AHB side, the clock crossings or the resets. A first
bank model with every start value and all nine update kinds ran past 30 minutes and was cut down to the size above.

Scripts and sign-off
~~~~~~~~~~~~~~~~~~~~

The signoff command covers the bench on RTL and netlists, coverage, mutants, equivalence, clock-domain crossings,
timing in every mode and corner, port budgets, the layout checks and static IR drop at each level. Project scripts
cover what it does not measure, each with a make target and a bad case that it must fail on.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - target
     - checks
   * - ``make check-reset-x``
     - no control output unknown after reset, in Icarus, on the RTL and on the synthesized netlists
       (``check-reset-x-bad`` puts the north queue buffer's valid flop behind a clock gate)
   * - ``make check-scan-shift``
     - a shift through every chain of both levels' netlists (``check-scan-shift-bad``)
   * - ``make check-flat-timing``
     - flat timing across both levels with extracted parasitics, every mode at SS and FF (``check-flat-timing-bad``)
   * - ``make check-latency``
     - the update latency from every port to every bank (``check-latency-bad`` adds three transport stages)
   * - ``make check-floorplan``
     - utilization, die aspect, channel widths, keep-out, partition orientations, pin sides, macro orientation,
       routing layers and chain lengths (``check-floorplan-bad``)
   * - ``make check-vt``
     - the SLVT share, at most 28% of cells at each level (``check-vt-bad``)
   * - ``make ci-bench-status``
     - the twelve bench runs of ``design.json`` on one Verilator build, each of which must exit with status 0 and
       end with ``BENCH PASS`` (``ci-bench-status-bad`` cuts the first directed part's deadline to 2 us, and the
       run must stop there with ``BENCH FAIL`` and a non-zero status)
   * - ``make bench-reset-sweep``
     - the three reset runs with ``+reset_sweep=full``, on the same build, in ``make signoff``

The figures of these checks and of the sign-off runs are in the README (section Targets and results) and in the
run records. The README gives the sign-off state of each release, and the integration notes (section Open items
at hand-off) list what remains.

Known limitations
-----------------

* Each broken variant of the counterexample table was also made in a copy of the RTL and run against every bench
  run. Three of them are covered by other waits of the RTL, so no run can tell them from the design.

  * With ``STOP_SETTLE`` at 0, the count is read as soon as the stop is raised. The 8-cycle wait before the idle
    test and the partitions' idle flags then cover the updates still in the spine. The in-flight count was 0 at
    every operation of ``drain_stop``.
  * Without the bit-set buffers in the idle flag, the buffers still empty before the idle test. A buffer holds at
    most 16 dirty words and writes one a cycle, and the count reaches zero a few cycles after the last property
    write. In ``drain_stop`` up to 12 words were still dirty when the count reached zero, and the last of them was
    written 2 cycles before the operation at the closest.
  * With ``START_SETTLE`` at 0, ``START`` completes right after the iteration start. The next command reaches the
    sequencer at least 18 ``clk`` cycles after the completion, through the command handshake, while the scan flags
    return 6 cycles after the iteration start.
* The reset runs place a reset in every cycle near the start and the end of each command, but only in every fourth
  cycle in the middle of the longer ones (a fill and a ``START``).
* With ``mbist_mode`` at 1, ``START``, ``FILL`` and ``INDIRECT_DATA`` accesses complete, but they have no defined
  effect on the memories or on a run in progress.
* A transfer started on the AHB port before ``hresetn`` is released is not defined. The AHB masters are in reset
  then too.
* The bench gives every vertex one op, so mixed ops on one vertex are not simulated.
* Figures that include a register-file macro rest on its typical-only view and are estimates.
