# tomah-fc

tomah-fc is the frontier-compaction and scatter cluster of a graph-analytics accelerator, in ASAP7 at 1.1 GHz. Four
hardened, mirrored partitions of 2,048 vertices sit around a spine that holds the update crossbar, an AHB-Lite
register port and the memory BIST controller. Each partition scans its frontier bitmap into a dense queue for the
edge-processing tile, and applies the tile's updates (unsigned min or add) to eight property banks, setting a bit in
the next frontier for every update that changes a value. The design has 44 register-file macros, full scan and
memory BIST.

![Placed fc_partition, run P5](runs/fc_partition-place.png)

**The design is not signed off.** It is synthesized and placed at both levels. Clock trees, routing, GDS and the
full sign-off runs are open (see Status).

## Targets and results

Figures are from commit 3cc0c49 unless a row names another. Every timing figure rests on the typical-only
register-file views, derated by 10%, and is an estimate.

| target | limit | measured | from |
|---|---|---|---|
| sustained update rate, collision-free traffic | 8.0 a cycle | 8.00 | bench run `+test=workload` |
| complete BIST run | under 20,000 cycles | 3,113 | bench run `+test=mbist` |
| north edge to property write, no contention | at most 10 cycles | 8 (every port, partition and bank) | `make check-latency` |
| core clock, setup at SS, placed partition | WNS no worse than -45 ps at placement | -4.4 ps (TNS -9 ps) | run P5 in runs/ |
| core clock, setup at SS, placed top | as above | +68.2 ps | run T3 in runs/ |
| partition utilization | 54% | 53.7% on a 117.5 x 143.1 um core | run P5 |
| channels between partitions | at most 12 um | 10.2 um | `make check-floorplan` |
| SLVT share at each level | at most 28% | 6.4% placed partition, 9.5% synthesized top (6.7% placed) | `make check-vt`, place report of T3 |
| scan chain length | at most 700 flops | 632 (13 partition chains), 562 (8 spine clk chains), 251 (hclk chain) | `make check-floorplan` on P5 and T3 |
| RTL line and branch coverage | 90% | 99.1% and 99.2% (tomah_fc), 100% (fc_partition) | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30 and 19 of 20 (tomah_fc), 27 of 30 and 20 of 20 (fc_partition) | sign-off mutants |
| hold at FF, static IR drop, DRC, LVS, flat timing | see the specification | not measured | routing is open |

## Status

Closed:
- RTL of both levels, the reference model and the self-checking bench (eleven runs), which passes `signoff run
  --only lock,design,bench,coverage,mutants` at both levels.
- Murphi models of the bank pipeline and of the credit flow and drain (`make model`, outside CI).
- Synthesis, floorplan, power grid and placement of `fc_partition`, and of `tomah_fc` on the partition's views.
- Own checks: update latency, SLVT share, floorplan and scan targets, four-state reset, scan shift and flat timing,
  each shown failing on a bad input under `tests/cases/`.

Open:
- Clock trees, routing, GDS, hand-off views and the full `signoff run` at both levels (`make signoff` stops there).
- Scan shift through every chain and flat timing across both levels need the routed netlists; the scan shift check
  has passed on the placed partition alone (13 chains).
- Hold is not repaired before the clock tree: placed hold WNS with ideal clocks is -7.3 ps (P5) and -7.6 ps (T3).
- The bump feed points (`flow/tomah_fc/bump_sources.toml`) are not yet in the top's sign-off configuration.
- The partition holds about 40,400 placed cells against the plan's estimate of 27,000 (the specification gives the
  cause), within the specification's limit of 54,000.
- Known weaknesses, from the bench, the mutants and the documents: the masked-write march element does not find an
  upper-half write-mask bit stuck at 1; no bench run offers updates while a drain's stop is still travelling, so that
  case rests on the drain model; mixed operations on one vertex in one iteration are not simulated; the in-flight
  count is a second guard that no bench run can see at the ports; `ahb_hreadyout` and the edge ready and valid
  outputs each pass one gate after their flop, which holds them during a reset (the interface document says so).

## Using it

You need the tools of this machine's kind: `signoff`, Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5.046,
Icarus Verilog, KLayout, Python 3 and, for `make model`, the Debian package `rumur`. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`. Link `build/` to a folder with room before the first run.

The test command, run on every landing by `.ci/run`:

    make ci

It runs the bench, coverage and mutants at both levels, the partition flow through placement with its gate, the
top placement on the partition's views, `signoff run --early` on both levels and the project's own checks.

Other targets: `make fc_partition-place`, `make tomah_fc-place`, `make model`, `make signoff`.

The specification is in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, the integration notes
in `doc/integration.rst` and the review table in `doc/design_review.rst`. Runs and their records are in `runs/`.
