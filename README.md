# tomah-fc

tomah-fc is the frontier-compaction and scatter cluster of a graph-analytics accelerator, in ASAP7 at 1.1 GHz. Four
hardened, mirrored partitions of 2,048 vertices sit around a spine that holds the update crossbar, an AHB-Lite
register port and the memory BIST controller. Each partition scans its frontier bitmap into a dense queue for the
edge-processing tile, and applies the tile's updates (unsigned min or add) to eight property banks, setting a bit in
the next frontier for every update that changes a value. The design has 44 register-file macros, full scan and
memory BIST.

![Routed tomah_fc, run T12's swap stage](runs/tomah_fc-swap.png)

**The design is not signed off.** The RTL changed after its freeze at commit 2332b0d, which removes 112 bank
register bits of each partition that drive nothing, so the signed figures below, from runs P12 and T12, belong to
the layouts of the earlier RTL. The partition's closing run P13 (`runs/partition-p13.rst`) carries that change, a
20% slew margin before routing and scan chains stitched again by leaf clock net after the tree: its tree stage
added 4,841 cells where P12's added 9,973, and it met hold at every corner and had no overflow at global routing,
but it missed setup at SS by 46.8 ps there, on the banks' result adders, against 23.6 ps on P12. Detailed routing
ended with no marker, hold met at every corner and setup at SS -27.9 ps on the flow's extraction. Its ECO stage
found no slew miss and changed nothing, and its swap stage took setup to -7.0 ps at SS (TNS -22 ps) with hold and
slew met in the flow; sign-off has not run on it. The top has run on P13 only as a trial to global
routing (T13), on views of P13's global routes. Flat timing of P12 and T12 now
misses setup by 13.4 ps at SS instead of 54 ps, since the scan inputs are proven false in the functional and BIST
modes, and hold by 3.3 ps at FF, and the partition's timing views now bound flat timing on the paths that cross
them (`runs/partition-views.rst`), so the top would read both misses too.

## Targets and results

Each figure names the run that made it, in `runs/index.rst`, or the check that measured it. The sign-off figures
come from `signoff run` on P12's and T12's swap stages, whose flow ran at commit 1f73047, with the pending rows of
commit 57c39c2 (`runs/vt-swap.rst`); the slack figures are in `runs/signoff.csv`. The full `make signoff` from a clean checkout last ran at commit 7bdd427,
on the layouts before the swap stages (`runs/clean-signoff.rst`). The partition's flow ran with 8 threads, the top's
with 6 and its ECO and swap stages with 8. Every timing figure rests on the typical-only
register-file views, derated by 10%, and is an estimate.

| target | limit | measured | from |
|---|---|---|---|
| sustained update rate, collision-free traffic | 8.0 a cycle | 8.00 | bench run `+test=workload` |
| complete BIST run | under 20,000 cycles | 3,113 | bench run `+test=mbist` |
| north edge to property write, no contention | at most 10 cycles | 8 (every port, partition and bank) | `make check-latency` |
| core clock, setup at SS, partition | 0 ps | +6.2 ps (-16.2 ps on the final layout, before the swaps) | sign-off on P12's swap stage |
| core clock, setup at SS, top | 0 ps | +0.88 ps, scan outputs included | sign-off on T12's swap stage |
| hold, every corner | 0 ps | +4.9 ps partition, +6.4 ps top (T12's ECO alone read -2.2 ps at FF) | sign-off on P12's and T12's swap stages |
| data-pin slew | 320 ps | partition: 1 pin at SS (320.3 ps) and 4 at FF (320.2 ps) over; 29 and 10 before the swaps; top: none over | sign-off on P12's and T12's swap stages |
| flat timing, both levels | 0 ps | functional and BIST modes: setup -13.4 ps at SS (top input `edge_update3_valid` into the spine; the scan inputs are proven false there), hold -3.3 ps at FF (top lane registers into the partitions' lane stores); shift mode met | `check-flat-timing` on P12's and T12's swap stages, with the scan-input exception (commit 581cb75) |
| clock-pin slew at TT | 60 ps | 39.9 ps partition, 22.8 ps top (port-register skew 23.0 ps and 43.78 ps, limit 45.45) | sign-off on P12's and T12's swap stages |
| static IR drop | 1% partition, 2% top | 0.299% partition, 1.437% top | sign-off on P12's and T12's swap stages |
| DRC, LVS, equivalence, gate simulation | clean | pass at both levels; DRC on the windows that the deck drew, 42 of 210 (partition) and 211 of 1,054 (top) | sign-off on P12's and T12's swap stages |
| router markers | none | 0 at both levels | runs P12 (final), T12 (ECO); the swap stages keep every wire |
| partition utilization | 54% | 53.5% on the routed P12 (61.1% on P10) | `make check-floorplan` on P12's final layout |
| channels between partitions | at most 12 um | 10.248 um | `make check-floorplan` on T12's ECO layout |
| SLVT share at each level | at most 28% | 8.1% partition, 4.6% top | `scripts/check_vt_share.py` on the swap stages' netlists of P12, T12 |
| scan chain length | at most 700 flops | 631 (13 partition chains), 562 (8 spine clk chains), 251 (hclk chain) | `make check-floorplan` on P12 and T12 |
| scan shift through every chain | every chain | 61 chains, 64 bits each, on the routed netlists | `make check-scan-shift` on the sign-off netlists of P12's and T12's swap stages |
| RTL line and branch coverage | 90% | 99.1% and 99.2% (tomah_fc), 100% (fc_partition) | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30 and 19 of 20 (tomah_fc), 29 of 30 and 20 of 20 (fc_partition) | sign-off mutants on P12's and T12's swap stages (1f73047) |
| placed cells, cluster | about 125,000 (27,000 a partition, 17,000 the spine) | 228,755 on P12 and T12 (51,359 a partition, 23,319 top); about 204,500 on P13 to global routing and the T13 trial's tree (46,085 a partition, 20,183 top) | runs P12, T12, P13, T13 trial; the section Cell count below |

## Cell count

The specification plans about 125,000 placed cells: 27,000 for each partition and 17,000 for the spine. The cells
below are the flow's stage reports, which leave out taps and fill.

| level | synthesized | placed | after the tree | after global routing | plan |
|---|---|---|---|---|---|
| `fc_partition` (P13) | 38,655 | 40,329 | 45,711 | 46,085 | 27,000 |
| `tomah_fc` (T13 trial, on P13's global-routing views) | 14,392 | 15,902 | 20,183 | not run | 17,000 |
| cluster (four partitions and the top) | 169,012 | 177,218 | 203,027 | about 204,500 | 125,000 |

Two causes make up the difference. The partition maps to 38,655 cells before any physical step: 8,086 flops, each
an `SDFHx1` scan flop, with their clock gates, and result adders mapped for delay over all three flavours, where the
estimate of 27,000 counted about 4,400 um2 of logic in fewer, larger cells. The physical steps then added about
7,400 cells to each partition: port and repair buffers at placement, and at the tree stage the tree (1,901 buffers
and dummy loads in P12) and hold buffers (3,644 in the trial of the reorder on P12's tree). Before the scan chains
were stitched again by leaf clock net, hold repair added 8,024 to each partition and 6,169 to the top, so P12 and
T12 held 228,755 cells (runs/hold-buffers.rst). The corrected plan is therefore about 46,000 cells a
partition and 20,000 for the top, 204,000 in all. The 112 bank register bits that drove nothing are gone from
P13 (355 cells a partition).

## Status

Closed:
- RTL of both levels, the reference model and the self-checking bench (twelve runs, the last of which runs four
  directed tests for the protocol models' counterexamples and the write-mask faults), which passes `signoff run --only
  lock,design,bench,coverage,mutants` at both levels. Coverage and mutants run in CI.
- Murphi models of the bank pipeline and of the credit flow and drain (`make model`, outside CI).
- Synthesis, floorplan, power grid, placement, clock tree, global and detailed routing, ECO, threshold swaps, fill
  and GDS of both levels (P12, T12), with no overflow and no router marker, and full sign-off runs on them
  (commit 1f73047): the partition OPEN on slew alone, the top OPEN on its levels check alone.
- The scan inputs are false paths in the functional and BIST modes at both levels and in flat timing, behind a check
  in the SDC (`constraints/scan_inputs.sdc`) that stops the read unless `scan_en` is held at 0 and every scan input
  reaches only SI pins or a partition's scan inputs; `make check-scan-inputs-bad` shows it failing on three bad
  cases.
- The partition's timing views carry its derates and tables over input slew, and bound flat timing on the paths
  that cross a partition (`runs/partition-views.rst`).
- Scan chains are stitched again by leaf clock net after the tree (`flow/lib/scan_reorder.tcl`), which halves the
  hold buffers at both levels (`runs/hold-buffers.rst`).
- `make handoff` writes each level's database, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of
  every mode with a manifest, and `make handoff-bad` shows the manifest failing on a missing, empty or unlisted
  file. It ran on P12's and T12's databases only.
- CI (`.ci/run` with an empty HOME, which calls `make ci`) passed at commit fb16b99 in 44 min, on a build folder
  whose stages all reran after the RTL change.

Open:
- Partition setup at SS: run P13 missed by 46.8 ps at global routing, 27.9 ps after detailed routing and 7.0 ps
  after its swaps, on the banks' result adders, whose launching
  select registers sit behind a 47 ps delay buffer of the tree. Moving one of their clock gates ahead of it, three
  tree options and a tighter synthesis target did not mend it (`runs/partition-p13.rst`). P12's swap stage gained
  22 ps on the same endpoints.
- Run P13 is routed and swapped (0 markers, setup -7.0 ps at SS, hold and slew met in the flow,
  `runs/partition-p13.rst`); its views and sign-off have not run, and the top has not run on it. The swap stage's
  setup rounds read a worst slack of -806.1 ps over all corners against -7.0 ps at SS per corner, and stopped with
  7 ps still missing. The top's trial T13 on P13's global-routing views missed setup by 82.1 ps
  at SS after its tree, on the partitions' scan outputs at the top's ports.
- Flat timing (P12, T12): setup -13.4 ps at SS on the top input `edge_update3_valid` into the spine, and hold
  -3.3 ps at FF on the top's lane registers into the partitions' lane stores. The flat check's port budgets count
  from a mean clock arrival that includes the partitions' registers, 38.7 ps later at SS than the spine's alone,
  because the top's tree clocks the partitions late against the spine (`runs/partition-views.rst`).
- The partition's views read hold on its outputs about 12 ps optimistic against flat timing, and carry no setup arc
  from `scan_en` (the flow's mode leaves it out), so the top's shift mode does not time `scan_en` into a partition.
- The ECO stage's incremental route meets DRT-1231 on scan-enable pins that no change touched, with or without
  flavour swaps, and its first pass costs as much as a full route (`runs/eco-incremental.rst`).
- The partition's outline stays at the freeze's 19,641.5 um2: P13 reads 51.4% utilization at global routing, under
  the 54% that sized it, and a smaller outline waits for setup to close.
- `make signoff` from a clean checkout has not run since the swap stages came in.
- The bench cannot show three of the models' counterexamples at the ports (a scan wait cleared on the first low
  flag, the count tested as soon as the stop is raised, an idle flag without the bit-set buffers), because other
  waits cover them; BIST misses a write-mask bit of the upper half stuck at 1 (the `mbist_mask` run expects that
  miss). The four directed runs are one bench run, `+test=directed`; its watchdog can only lengthen a part's
  deadline, not shorten it, and the bench exits 0 on a failure (sign-off judges its printed verdict). Surviving mutants: the top's #4, #20 and #105 and the partition's #15, each without an effect at the
  ports.
- The floorplan check reads routed wires by their centre lines only, so a via in the keep-out or above the layer
  limit passes.

## RTL freeze

The RTL is frozen at commit d86f0df (its files are unchanged since commit 0269c00). From here on every RTL change
needs a reason from a report, a review or a failing test, named in its commit. One has followed: commit 2332b0d
removes the 112 bank register bits of each partition that drive nothing, found by reading the routed netlist,
because every cell must serve the function. The bench, coverage and mutants pass on it, and a Yosys equivalence
run of the old RTL against the new proved every compared point.

The outlines below are the ones that 54% partition utilization gives with the clock tree and hold repair in. They
come from run P9, whose partition held 10,273 um2 of cells, taps and macros (61.1% of its 117.5 x 143.1 um core).
The core keeps the 143.1 um height of a column of four banks, the width rounds up to the 0.432 um grid, the die adds
1.08 um all round, and the top adds the 59.94 um spine between the partition pairs.

| level | die width (um) | die height (um) | die area (um2) | from |
|---|---|---|---|---|
| `fc_partition` | 135.216 | 145.26 | 19,641.5 | run P9 |
| `tomah_fc` | 330.372 | 300.78 | 99,369.3 | run P9, with the top's floorplan rules |

This pass ran on the earlier outline (119.664 x 145.26 um partition, 299.27 x 300.78 um top), which run P5 sized for
54% before the tree. Runs P12 and T11 take the outline above.

## Using it

You need the tools of this machine's kind: `signoff`, Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5.046,
Icarus Verilog, KLayout, Python 3 and, for `make model`, the Debian package `rumur`. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`. Link `build/` to a folder with room before the first run.

The test command, run on every landing by `.ci/run`:

    make ci

It runs the bench, coverage and mutants at both levels, the partition flow through placement with its gate, the
top placement on the partition's views, `signoff run --early` on both levels and the project's own checks.

Other targets: `make fc_partition-gds`, `make tomah_fc-gds` (each level's stages up to its GDS), `make model`,
`make signoff`, `make handoff` (the integration views of both levels, with a manifest).

The specification is in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, the integration notes
in `doc/integration.rst` and the review table in `doc/design_review.rst`. Runs and their records are in `runs/`.
