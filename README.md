# tomah-fc

tomah-fc is the frontier-compaction and scatter cluster of a graph-analytics accelerator, in ASAP7 at 1.1 GHz. Four
hardened, mirrored partitions of 2,048 vertices sit around a spine that holds the update crossbar, an AHB-Lite
register port and the memory BIST controller. Each partition scans its frontier bitmap into a dense queue for the
edge-processing tile, and applies the tile's updates (unsigned min or add) to eight property banks, setting a bit in
the next frontier for every update that changes a value. The design has 44 register-file macros, full scan and
memory BIST.

![The routed tomah_fc of run T15, drawn from its merged GDS with the partitions' contents (M2 to M4)](runs/tomah_fc-die.png)

![One routed fc_partition of run P13, from its DEF (M2 to M6)](runs/fc_partition-p13-swap.png)

**Both levels are signed off.** `make signoff THREADS=14 SIGNOFF_ARGS=--record`, run in one call on a clean clone
of commit cdb387a, gave **SIGNOFF PASS** for `fc_partition` (run P13, `runs/partition-p13.rst`) and for `tomah_fc`
(run T15, `runs/closing-runs.rst`), and every own check of that call passed: flat timing in every mode at SS and FF,
scan shift through all 61 chains of the routed netlists, the four-state reset check, update latency, the
floorplan, scan and layer check and the SLVT share. Every flow stage of that call was reused by the content of its
inputs from the kept build folder. A later `make signoff THREADS=14` alone, in a clean clone of commit 6c6e5e2 with
an empty build folder, built every stage of both levels and gave the same verdicts and figures in 4 h 36 min
(`runs/closing-runs.rst`, section Build from an empty folder). The `signoff run --release` runs are in the section
Release 1.0.

## Targets and results

Each figure names the run that made it, in `runs/index.rst`, or the check that measured it. The sign-off figures
come from the clean `make signoff` at commit cdb387a, on the swap stages of P13 and T15, and are recorded in
`runs/signoff.csv`. Both levels' flows ran with 8 threads. Every timing figure rests on the typical-only
register-file views, derated by 10%, and is an estimate.

| target | limit | measured | from |
|---|---|---|---|
| sustained update rate, collision-free traffic | 8.0 a cycle | 8.00 | bench run `+test=workload` |
| complete BIST run | under 20,000 cycles | 3,113 | bench run `+test=mbist` |
| north edge to property write, no contention | at most 10 cycles | 8 (every port, partition and bank) | `make check-latency` |
| core clock, setup at SS, partition | 0 ps | +6.4 ps | sign-off on P13's swap stage |
| core clock, setup at SS, top | 0 ps | +7.9 ps, scan outputs included | sign-off on T15's swap stage |
| hold, every corner | 0 ps | +3.3 ps partition, +7.0 ps top | sign-off on P13's and T15's swap stages |
| data-pin slew | 320 ps | none over at either level | sign-off on P13's and T15's swap stages |
| flat timing, both levels | 0 ps | func, shift and BIST met at SS and FF: setup +6.4 ps, hold +5.9 ps, both inside a partition | `make check-flat-timing` in the same call |
| clock-pin slew at TT | 60 ps | 33.1 ps partition, 26.1 ps top (port-register skew 37.2 ps and 41.4 ps, limit 45.45) | sign-off on P13's and T15's swap stages |
| static IR drop | 1% partition, 2% top | 0.335% partition, 1.433% top | sign-off on P13's and T15's swap stages |
| DRC, LVS, equivalence, gate simulation | clean | pass at both levels; DRC on the windows that the deck drew, 42 of 210 (partition) and 211 of 1,054 (top) | sign-off on P13's and T15's swap stages |
| router markers | none | 0 at both levels | runs P13 (route), T15 (ECO, every net routed again); the swap stages keep every wire |
| partition utilization | 54% | 51.4% on the routed P13 | `make check-floorplan` in the same call |
| channels between partitions | at most 12 um | 10.248 um | `make check-floorplan` in the same call |
| SLVT share at each level | at most 28% | 9.3% partition, 5.3% top | `scripts/check_vt_share.py` in the same call |
| scan chain length | at most 700 flops | 626 (13 partition chains), 566 (8 spine clk chains), 251 (hclk chain) | `make check-floorplan` in the same call |
| scan shift through every chain | every chain | 61 chains, 64 bits each, 0 failed, on the routed netlists of P13 and T15 | `make check-scan-shift` in the same call |
| RTL line and branch coverage | 90% | 99.23% and 99.52% (tomah_fc), 100% and 100% (fc_partition) | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30 and 19 of 20 (tomah_fc), 29 of 30 and 20 of 20 (fc_partition) | sign-off mutants |
| placed cells, cluster | about 125,000 (27,000 a partition, 17,000 the spine) | 206,090 (46,085 a partition, 21,750 top) | runs P13, T15; the section Cell count below |

## Cell count

The specification plans about 125,000 placed cells: 27,000 for each partition and 17,000 for the spine. The cells
below are the flow's stage reports, which leave out taps and fill.

| level | synthesized | placed | after the tree | after global routing | plan |
|---|---|---|---|---|---|
| `fc_partition` (P13) | 38,655 | 40,329 | 45,711 | 46,085 | 27,000 |
| `tomah_fc` (T14, on P13's final views) | 14,392 | 15,885 | 21,248 | 21,749 | 17,000 |
| cluster (four partitions and the top) | 169,012 | 177,201 | 204,092 | 206,089 | 125,000 |

Two causes make up the difference. The partition maps to 38,655 cells before any physical step: 8,086 flops, each
an `SDFHx1` scan flop, with their clock gates, and result adders mapped for delay over all three flavours, where the
estimate of 27,000 counted about 4,400 um2 of logic in fewer, larger cells. The physical steps then added about
7,400 cells to each partition: port and repair buffers at placement, and at the tree stage the tree (1,901 buffers
and dummy loads in P12) and hold buffers (3,644 in the trial of the reorder on P12's tree). Before the scan chains
were stitched again by leaf clock net, hold repair added 8,024 to each partition and 6,169 to the top, so P12 and
T12 held 228,755 cells (runs/hold-buffers.rst). The corrected plan is therefore about 46,000 cells a
partition and 22,000 for the top, 206,000 in all. The top's count after the tree rose from 20,183 on the trial T13
to 21,248 on T14, whose views come from P13's routed layout rather than its global routes; the routed cells equal
the global-routing counts, since detailed routing and the swaps add none. T15's ECO adds one repeater to T14's
layout, so the signed top holds 21,750 cells and the cluster 206,090. The 112 bank register bits that drove nothing are gone from
P13 (355 cells a partition).

## Status

Closed:
- RTL of both levels, the reference model and the self-checking bench (twelve runs, the last of which runs four
  directed tests for the protocol models' counterexamples and the write-mask faults). Coverage and mutants run in
  CI and at sign-off.
- Murphi models of the bank pipeline and of the credit flow and drain (`make model`, outside CI).
- The partition: run P13 from synthesis to GDS (no overflow, no router marker, no slew miss), signed off. Its last
  7 ps of setup came from clock cells one flavour faster on the launching branch and slower on the capturing one
  (`vt_repair_setup_skew` in `flow/lib/vt.tcl`), with wires unchanged (`runs/partition-p13.rst`).
- The top: run T14 on P13's views from synthesis to its final layout, and run T15's ECO, which adds one repeater
  halfway along the scan-enable net that T14 left over the slew limit and routes every net again with no marker;
  its swap stage is signed off (`runs/closing-runs.rst`).
- One `make signoff` from a clean clone (commit cdb387a) gives SIGNOFF PASS at both levels and passes every own
  check, with the flow stages reused by content (`runs/closing-runs.rst`, section Sign-off from a clean checkout).
- The scan inputs are false paths in the functional and BIST modes at both levels and in flat timing, behind a check
  in the SDC (`constraints/scan_inputs.sdc`) that stops the read unless `scan_en` is held at 0 and every scan input
  reaches only SI pins or a partition's scan inputs; `make check-scan-inputs-bad` shows it failing on three bad
  cases.
- The partition's timing views are written one corner a session, without a driving cell, and carry its derates and
  tables over input slew (`runs/partition-views.rst`).
- Scan chains are stitched again by leaf clock net after the tree (`flow/lib/scan_reorder.tcl`), which halves the
  hold buffers at both levels (`runs/hold-buffers.rst`).
- `make handoff` writes each level's database, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of
  every mode with a manifest, and `make handoff-bad` shows the manifest failing on a missing, empty or unlisted
  file. It ran on the signed layouts of P13 and T15 in the clean clone of commit cdb387a, after its `make signoff`
  (25 files, 51 min); the manifest marks that clone dirty, because the sign-off record had just been written into
  its `runs/signoff.csv`.
- CI (`.ci/run` with an empty HOME, which calls `make ci`) passed at commits 96c7f3a and ee27c5c in fresh clones,
  beside the release 1.1 runs (43 to 48 min at low priority). Later commits change the top's crossing list, the
  bump generator and records; CI reads that configuration but runs neither the crossings check nor the generator.

Open:
- Release 1.1 is not signed off (section Release 1.1). Its flow corrections ran on P14 and T16 stage by stage:
  stamps that name each input inside the checkout or the build folder (a second checkout and build folder under
  other names reran no partition stage), the route, final, ECO and swap stages saving under temporary names and
  reporting after their own extraction (a final stage stopped during its extraction ran again; the route stage's
  port slack came within 2 ps of sign-off's at SS), the ECO routing only the nets that it changed, and the partition
  views with early and late clock-to-output arcs and a `scan_en` setup constraint, with `scan_en` left free in the
  top's shift mode. The closing `make signoff` from an empty build folder, the release runs, the hand-off and the
  integration notes at 1.1's figures are still to come.
- P13's first sign-off failed its port-register skew (41 of 904 registers, worst 46.9 ps against 45.45 ps); the
  layout after the swap stage's second run passes it (37.2 ps), and why the lane registers' arrival moved between
  the two was not read. It did not recur on P14 (34.0 ps on the route stage, 32.8 ps at sign-off).
- Release 1.0's partition views read hold on its outputs about 12 ps optimistic against flat timing, and no mode
  timed `scan_en` into a partition. The views of release 1.1 read within 0.9 ps of flat timing there and carry the
  arc (`runs/partition-views-1.1.rst`); small optimistic differences of up to 2.8 ps remain on hold from the scan
  inputs and `scan_en` into a partition.
- Sign-off's DRC draws a sample of windows (42 of 210 on the partition, 211 of 1,054 on the top), so the rest of
  each die was not checked by the deck.
- The bench cannot show three of the models' counterexamples at the ports (a scan wait cleared on the first low
  flag, the count tested as soon as the stop is raised, an idle flag without the bit-set buffers), because other
  waits cover them; BIST misses a write-mask bit of the upper half stuck at 1 (the `mbist_mask` run expects that
  miss). The four directed runs are one bench run, `+test=directed`; its watchdog can only lengthen a part's
  deadline, not shorten it, and the bench exits 0 on a failure (sign-off judges its printed verdict). The reset runs
  place a reset in every fourth cycle in the middle of a long command, not in each cycle. Surviving mutants: the
  top's #4, #20 and #105 and the partition's #15, each without an effect at the ports.
- The floorplan check reads routed wires by their centre lines only, so a via in the keep-out or above the layer
  limit passes.

## Release 1.0

Release 1.0 is commit cdb387a, on which its layouts were built and signed; commits up to 6c6e5e2 add only its
records and documents. It contains the RTL of both levels with the bench, reference model and
protocol models, the constraints of every mode, the flow scripts that build each level from synthesis to GDS, the
sign-off configurations and the project's own checks, and the documents. `make handoff` builds the integration views
from the signed layouts; they are not committed.

- Built and signed: `make signoff THREADS=14 SIGNOFF_ARGS=--record` at commit cdb387a, on the layouts of runs P13
  (partition) and T15 (top), gave SIGNOFF PASS at both levels and passed every own check (section Targets and
  results). The flow stages were reused from the kept build folder by the content of their inputs.
- Release bars: `signoff run --release` at both levels, on a clean clone of commit 4127d3c (cdb387a with the new
  record), gave SIGNOFF PASS with nothing open and every figure within the record: `fc_partition` 29 passed,
  `tomah_fc` 30 passed (runs/closing-runs.rst, section Release runs).
- Hand-off: `make handoff` in the clean clone of cdb387a wrote the 25 files of both levels and the monitor, each
  with its checksum, into `build/handoff/manifest.csv`.
- Later commits up to 6c6e5e2 change only records and documents: the RTL, constraints, flow, sign-off
  configurations and checks there equal those of cdb387a.
- From an empty build folder: `make signoff THREADS=14` in a clean clone of 6c6e5e2 built both levels and signed
  them off again with the same figures in 4 h 36 min.
- To build release 1.0, since main moves on, check it out beside the project's locked limits and run the sign-off
  from an empty build folder, for example `git worktree add ../tomah-fc-1.0 cdb387a`, then in that folder link
  `build` to an empty folder with about 40 GB free and run `make signoff THREADS=14`.
- Known limitations are the items under Open in the section Status. The ones that a user of the block meets are the
  partition views' optimistic output hold and missing `scan_en` arc (time across both levels flat), sign-off's DRC on
  a sample of windows, the undetected upper-half write-mask bit stuck at 1, and the estimates that rest on the
  register files' typical-only views.

## Release 1.1

Release 1.1 sizes the partition again for 54% utilization from P13's routed area (9,787 um2), which gives a core
of 127.872 x 143.1 um and a die of 130.032 x 145.26 um (18,888.5 um2), and a top of 320.004 x 300.78 um
(96,250.8 um2), against the outline goals of 19,000 and 96,600 um2. The RTL, the bench, the constraints' budgets and
every other limit are those of release 1.0. The routed partition must land between 53% and 54% utilization, which
the floorplan check holds it to. The record is `runs/release-1.1.rst`.

It is not yet signed off. Runs P14 and T16 built both levels at the new outline with the committed flow, stage by
stage in one build folder:

| figure | release 1.0 (P13, T15) | P14, T16 |
|---|---|---|
| partition die area | 19,641.5 um2 | 18,888.4 um2 |
| partition utilization, routed | 51.4% | 53.3% |
| top die area | 99,369.3 um2 | 96,250.8 um2 |
| partition setup at SS, sign-off | +6.4 ps | +7.3 ps |
| partition hold at FF, sign-off | +3.3 ps | +3.6 ps |
| partition port-register skew, sign-off | 37.2 ps | 32.8 ps |
| partition static IR drop, sign-off | 0.335% | 0.299% |
| top ECO routing | every net, 58 min | 4 nets, 12 min 25 s |
| top setup at SS, sign-off | +7.9 ps | +5.8 ps |
| top hold at FF, sign-off | +7.0 ps | +3.1 ps (shift), +8.5 ps (func) |
| top port-register skew at SS (limit 45.45 ps) | 41.4 ps | 45.3 ps |
| top static IR drop, sign-off | 1.433% | 1.527% |

P14's sign-off passed every check but the record, which still holds release 1.0's outline. T16's sign-off passed every check
but the same record and the levels check that follows the partition's, and its crossings once the resets'
shift-mode paths were listed (a run of that check alone then passed). Its port-register skew has 0.12 ps to
spare. Every own check passed on the two layouts, the routed utilization floor and flat timing in every mode at SS
and FF among them. T16 needed a repeater
in a side channel for each net that crosses the monitor's keep-out within its width, because global routing
otherwise stopped with GRT-0183 on the narrower die. The release itself is one `make signoff THREADS=14
SIGNOFF_ARGS=--record` from an empty build folder at commit 34e90c0, which was started and had not finished when
this was written, followed by the release runs and the hand-off; the integration notes still give release 1.0's
figures.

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
`$FLOW_HOME/platforms/asap7`. Link `build/` to a folder with room before the first run. A stage runs again only
when the content of its inputs changes. Its stamp names each input by its path inside the checkout or the build
folder, so a checkout or build folder under another name, or `FLOW_BUILD` given as an absolute path, reruns
nothing, and `make -n` shows which stages would run. Each level's `stages.txt` in the build folder lists every
stage that ran, with its times, threads and commit.

The test command, run on every landing by `.ci/run`:

    make ci

It runs the bench, coverage and mutants at both levels, the partition flow through placement with its gate, the
top placement on the partition's views, `signoff run --early` on both levels and the project's own checks.

Other targets: `make fc_partition-gds`, `make tomah_fc-gds` (each level's stages up to its GDS), `make model`,
`make signoff`, `make handoff` (the integration views of both levels, with a manifest), `make tomah_fc-pictures`
(the layout pictures, the whole die among them).

The specification is in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, the integration notes
in `doc/integration.rst` and the review table in `doc/design_review.rst`. Runs and their records are in `runs/`.
