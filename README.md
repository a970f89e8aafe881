# tomah-fc

tomah-fc is the frontier-compaction and scatter cluster of a graph-analytics accelerator, in ASAP7 at 1.1 GHz. Four
hardened, mirrored partitions of 2,048 vertices sit around a spine that holds the update crossbar, an AHB-Lite
register port and the memory BIST controller. Each partition scans its frontier bitmap into a dense queue for the
edge-processing tile and applies the tile's updates (unsigned min or add) to eight property banks. The design has
44 register-file macros, full scan and memory BIST.

![The routed tomah_fc of release 1.2 (run T20), drawn from its merged GDS](runs/tomah_fc-t20-die.png)

Release 1.2 corrects the BIST march so that a write-mask bit stuck at 1 in the upper half is detected, and sizes
the queue link's credits to their loop so that each link carries one word a cycle. Both change the RTL of both
levels, so release 1.2 is implemented anew from synthesis, with release 1.1's floorplans, constraints and limits.

## Targets and results

The figures are release 1.2's, from runs P18 (partition) and T20 (top) at their swap stages, from their sign-off
runs and from the own checks of the same build, in the `make signoff` call at commit 57ac11b (record Release 1.2:
both levels implemented anew). Every timing, power and drop figure rests on the register files' typical-only views,
derated by 10%, and is an estimate.

| target | limit | release 1.2 | from |
|---|---|---|---|
| update rate, collision-free traffic | 8.0 a cycle | 8.00 | bench `+test=workload` |
| queue link rate, full frontier | one word a cycle | 512 words in 512 cycles on each link | bench `queue_rate` |
| complete BIST run | under 20,000 cycles | 3,509 | bench `+test=mbist` |
| north edge to property write | at most 10 cycles | 8 | `make check-latency` |
| setup at SS | 0 ps | +7.5 ps partition, +16.7 ps top | sign-off |
| hold, every corner | 0 ps | +4.9 ps partition, +6.6 ps top | sign-off |
| flat timing, every mode at SS and FF | 0 ps | setup +8 ps, hold +5 ps | `make check-flat-timing` |
| port-register skew at SS | 45.45 ps | 34.1 ps partition, 36.2 ps top | sign-off |
| data-pin slew | 320 ps | none over | sign-off |
| clock-pin slew at TT | 60 ps | 34.4 ps partition, 22.8 ps top | sign-off |
| static IR drop | 1% partition, 2% top | 0.299%, 1.531% | sign-off |
| DRC, LVS, equivalence, gate simulation | clean | pass (DRC on a sample of windows) | sign-off |
| router markers | none | 0 at both levels | route and ECO stages |
| die area | 19,000 and 96,600 um2 | 18,888.4 and 96,250.8 um2 | sign-off |
| partition utilization | 54% | 53.6% routed | `make check-floorplan` |
| channels between partitions | at most 12 um | 10.248 um | `make check-floorplan` |
| SLVT share | at most 28% | 9.3% partition, 4.3% top | `scripts/check_vt_share.py` |
| scan chain length | at most 700 flops | 630 | `make check-floorplan` |
| scan shift | every chain | 61 of 61 | `make check-scan-shift` |
| line and branch coverage | 90% | 99.24% and 99.52% top, 100% partition | sign-off |
| mutants caught | 26 of 30, 14 of 20 in control | 28 and 18 top, 29 and 20 partition | sign-off |
| placed cells, cluster | about 125,000 | 207,021 | stage reports |

## Status

Closed:
- Release 1.1, built from an empty folder, with SIGNOFF PASS at both levels, every own check passed, the release
  runs passed and the hand-off written.
- Release 1.2's RTL, specification and bench: the BIST march (record Release 1.2 bench), the queue credits
  (`QUEUE_BUFFER_DEPTH` 9, specification section Pins and mirroring) and the bench's reset flop model (record
  Release 1.2 bench: queue link rate and reset release).
- Release 1.2's layouts: `make signoff THREADS=12 SIGNOFF_ARGS=--record` at commit 57ac11b gave SIGNOFF PASS for
  `fc_partition` (28 checks) and `tomah_fc` (29 checks), and every own check passed. The flow stages ran from an
  empty build folder and were reused by that call by the content of their inputs (record Release 1.2: both levels
  implemented anew).

Open:
- `signoff run --release` at both levels, `make handoff`, and the hand-off's BIST and scan results on release
  1.2's netlists have not run. Release 1.2 therefore has no release commit yet.
- Two drawn mutants in the engine's write-data logic survive at the top (#5 and #107): one changes only the half
  that a write's mask excludes before the second write rewrites it, the other only data in a cycle when no macro
  writes. Two more survive outside the release's changes (`done_expected` in the sequencer, `data_valid` in a
  bank), and one in the partition (a read clock gate's scan enable).
- Release 1.1's known limitations stand, but for the write-mask bit and the queue link's rate (release notes).

The functional ECO that was to carry release 1.2's BIST change into release 1.1's layouts (`flow/start.mk`,
`flow/eco.mk` and `flow/lib/function_*`) is no longer part of the build. Its make files run at commit 416a16b, and
its record is Release 1.2 ECO in `runs/`.

## Releases

| release | commit | runs | state |
|---|---|---|---|
| 1.0 | cdb387a | P13, T15 | signed off |
| 1.1 | 03dd2b6 | P15, T17 | signed off |
| 1.2 | not yet released (layouts signed at 57ac11b) | P18, T20 | signed off, release runs and hand-off open |

To build release 1.0 or 1.1, check out its commit beside the project's locked limits (for example
`git worktree add ../tomah-fc-1.1 03dd2b6`), link `build` to an empty folder with about 40 GB free and run
`make signoff THREADS=14`.

Release 1.2 is built by `make signoff` at its commit from an empty build folder. The [release notes](doc/release_notes.rst) give each release's figures and build.

## Using it

You need the tools of this machine's kind: `signoff`, Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5.046,
Icarus Verilog, KLayout, Python 3 and, for `make model`, the Debian package `rumur`. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`. A level is signed off only when `signoff` ends with SIGNOFF PASS. Link `build/` to a
folder with room before the first run. A stage runs again only when the content of its inputs changes, and `make -n`
shows which stages would run.

The test command, run on every landing by `.ci/run`:

    make ci

It runs the bench, coverage and mutants at both levels, the partition flow through placement with its gate, the
top placement on the partition's views, `signoff run --early` on both levels and the project's own checks.

Other targets: `make fc_partition-gds`, `make tomah_fc-gds`, `make model`, `make signoff`, `make handoff` (the
integration views with a manifest) and `make tomah_fc-pictures`. The `doc/` folder holds the specification, the
interface, the integration notes, the design review and the release notes, and `runs/` the runs and their records.
