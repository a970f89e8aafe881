# tomah-fc

tomah-fc is the frontier-compaction and scatter cluster of a graph-analytics accelerator, in ASAP7 at 1.1 GHz. Four
hardened, mirrored partitions of 2,048 vertices sit around a spine that holds the update crossbar, an AHB-Lite
register port and the memory BIST controller. Each partition scans its frontier bitmap into a dense queue for the
edge-processing tile, and applies the tile's updates (unsigned min or add) to eight property banks, setting a bit in
the next frontier for every update that changes a value. The design has 44 register-file macros, full scan and
memory BIST.

![Routed fc_partition, run P10](runs/fc_partition-final.png)

**The design is not signed off.** This is the first full pass: both levels are routed with no router marker and
streamed to GDS (runs P10 and T7). The full sign-off runs on them had started but not finished when this pass ended,
so their verdicts and the pending lists are open (see Status).

## Targets and results

Each figure names the run that made it, in `runs/index.rst`. Runs P7 to P10 and T5 to T7 are at commit f115a4f and
later, with 8 threads for the partition and 6 for the top. Slack after routing is the flow's own extraction, not
sign-off's. Every timing figure rests on the typical-only
register-file views, derated by 10%, and is an estimate.

| target | limit | measured | from |
|---|---|---|---|
| sustained update rate, collision-free traffic | 8.0 a cycle | 8.00 | bench run `+test=workload` |
| complete BIST run | under 20,000 cycles | 3,113 | bench run `+test=mbist` |
| north edge to property write, no contention | at most 10 cycles | 8 (every port, partition and bank) | `make check-latency` |
| core clock, setup at SS, partition | 0 ps at sign-off | -0.6 ps (TNS -1 ps) routed; -113.0 ps on global routes | runs P10, P9 |
| core clock, setup at SS, top | 0 ps at sign-off | +59.8 ps routed | run T7 |
| hold at SS and FF | 0 ps at sign-off | partition -45.2 ps and -30.5 ps, top -62.5 ps and -39.2 ps, routed | runs P10, T7 |
| router markers | none | 0 at both levels | runs P10, T7 |
| partition utilization | 54% | 54.0% placed, 61.1% with the clock tree and 6,990 hold buffers | runs P7, P9 |
| channels between partitions | at most 12 um | 10.2 um | `make check-floorplan` |
| SLVT share at each level | at most 28% | 7.8% partition, 4.2% top | runs P9, T6 |
| scan chain length | at most 700 flops | 632 (13 partition chains), 562 (8 spine clk chains), 251 (hclk chain) | `make check-floorplan` on P7 and T5 |
| RTL line and branch coverage | 90% | 99.1% and 99.2% (tomah_fc), 100% (fc_partition) | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30 and 19 of 20 (tomah_fc), 27 of 30 and 20 of 20 (fc_partition) | sign-off mutants |
| planned cells | 54,000 partition, 34,000 top, 1.5 times that synthesized | 39,497 and 14,392 synthesized; 53,793 and 24,678 after global routing | synthesis, runs P9, T6 |
| static IR drop, DRC, LVS, flat timing, scan shift on routed netlists | see the specification | not measured | the sign-off runs did not finish in this pass |

## Status

Closed:
- RTL of both levels, the reference model and the self-checking bench (eleven runs), which passes `signoff run
  --only lock,design,bench,coverage,mutants` at both levels. Coverage and mutants run in CI.
- Murphi models of the bank pipeline and of the credit flow and drain (`make model`, outside CI).
- Synthesis, floorplan, power grid, placement, clock tree, global and detailed routing, fill and GDS of both levels,
  with no overflow and no router marker.
- The flow's stages after the tree: global routing with repair (`groute`), detailed routing (`route`), fill
  (`final`) and the GDS stream, and `make signoff`, which runs every level to GDS, both sign-off runs and the own
  checks.
- Own checks: update latency, SLVT share, floorplan and scan targets, four-state reset, scan shift and flat timing,
  each shown failing on a bad input under `tests/cases/`.

Open:
- The full `signoff run` at both levels, and with it drop, DRC, power, flat timing and the scan shift on the routed
  netlists. The runs started and had not finished when this pass ended; the checks that had failed by then are rows
  of `signoff/pending` (runs/first-signoff.rst).
- Hold after routing: -45.2 ps in the partition and -62.5 ps at the top at SS, for an ECO on the routed databases.
- The partition's clock tree: register arrivals spread over about 100 ps, clock-pin slews reached 311 ps on the
  global routes, and the tree needed 6,990 hold buffers. Setup was -113 ps on the global routes (P9) and -0.6 ps once
  routed (P10). A designed trunk for the partition is the next step (runs/partition-routing.rst).
- Partition utilization: the outline was sized for 54% at placement, and the tree and hold buffers took it to 61.1%.
- The partition holds 39,497 synthesized cells and about 53,800 after the tree and hold repair, against the plan's
  estimate of 27,000 (the specification gives the cause).
- Known weaknesses, from the bench, the mutants and the documents: the masked-write march element does not find an
  upper-half write-mask bit stuck at 1; no bench run offers updates while a drain's stop is still travelling, so that
  case rests on the drain model; mixed operations on one vertex in one iteration are not simulated; the in-flight
  count is a second guard that no bench run can see at the ports; `ahb_hreadyout` and the edge ready and valid
  outputs each pass one gate after their flop, which holds them during a reset (the interface document says so).
- The flow times the three static test pins for hold only from global routing on, in the flow's scripts; the flow
  mode's SDC should carry that itself once the partition is placed again.

## RTL freeze

The RTL is frozen at commit d86f0df (its files are unchanged since commit 0269c00). From here on every RTL change
needs a reason from a report, a review or a failing test, named in its commit.

The outlines below are the ones that 54% partition utilization gives with the clock tree and hold repair in. They
come from run P9, whose partition held 10,273 um2 of cells, taps and macros (61.1% of its 117.5 x 143.1 um core).
The core keeps the 143.1 um height of a column of four banks, the width rounds up to the 0.432 um grid, the die adds
1.08 um all round, and the top adds the 59.94 um spine between the partition pairs.

| level | die width (um) | die height (um) | die area (um2) | from |
|---|---|---|---|---|
| `fc_partition` | 135.216 | 145.26 | 19,641.5 | run P9 |
| `tomah_fc` | 330.372 | 300.78 | 99,369.3 | run P9, with the top's floorplan rules |

This pass ran on the earlier outline (119.664 x 145.26 um partition, 299.27 x 300.78 um top), which run P5 sized for
54% before the tree. The next placement takes the outline above.

## Using it

You need the tools of this machine's kind: `signoff`, Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5.046,
Icarus Verilog, KLayout, Python 3 and, for `make model`, the Debian package `rumur`. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`. Link `build/` to a folder with room before the first run.

The test command, run on every landing by `.ci/run`:

    make ci

It runs the bench, coverage and mutants at both levels, the partition flow through placement with its gate, the
top placement on the partition's views, `signoff run --early` on both levels and the project's own checks.

Other targets: `make fc_partition-gds`, `make tomah_fc-gds` (each level's stages up to its GDS), `make model`,
`make signoff`.

The specification is in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, the integration notes
in `doc/integration.rst` and the review table in `doc/design_review.rst`. Runs and their records are in `runs/`.
