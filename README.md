# tomah-fc

tomah-fc is the frontier-compaction and scatter cluster of a graph-analytics accelerator, in ASAP7 at 1.1 GHz. Four
hardened, mirrored partitions of 2,048 vertices sit around a spine that holds the update crossbar, an AHB-Lite
register port and the memory BIST controller. Each partition scans its frontier bitmap into a dense queue for the
edge-processing tile, and applies the tile's updates (unsigned min or add) to eight property banks, setting a bit in
the next frontier for every update that changes a value. The design has 44 register-file macros, full scan and
memory BIST.

![Routed tomah_fc, run T12's swap stage](runs/tomah_fc-swap.png)

**The design is not signed off.** At commit 1f73047 both levels end in a stage that swaps cells between
threshold flavours of one footprint on the routed layout, with no routing (`runs/vt-swap.rst`). The partition (run
P12, swap stage) now meets setup (+6.2 ps at SS) and hold (+4.9 ps) at sign-off, passes 27 checks and is OPEN only
on slew: 1 pin at SS and 4 at FF, each 0.3 ps or less over 320 ps, which only a buffer mends. The top (run T12, ECO and swap stages on
the swapped partition's views) passes 29 checks, setup +0.88 ps and hold +6.4 ps among them, and is OPEN only on the
levels check, which waits for the partition. Flat timing, now with the partitions' parasitics read in full, misses
setup by 54 ps at SS on scan inputs into the partitions' SI pins in the functional mode and hold by 3.3 ps at FF on
paths from the top's lane registers into the partitions.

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
| flat timing, both levels | 0 ps | functional mode: setup -54 ps at SS (scan inputs into the partitions' SI pins), hold -3.3 ps at FF (top-to-partition and top paths, TNS -19 ps); BIST mode the same; shift mode met | `make check-flat-timing` on P12's and T12's swap stages |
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
| planned cells | 54,000 partition, 34,000 top, 1.5 times that synthesized | 39,010 and 14,392 synthesized; 51,359 routed and 23,677 after the top's ECO | synthesis, runs P12, T12 |

## Status

Closed:
- RTL of both levels, the reference model and the self-checking bench (eleven runs), which passes `signoff run
  --only lock,design,bench,coverage,mutants` at both levels. Coverage and mutants run in CI.
- Murphi models of the bank pipeline and of the credit flow and drain (`make model`, outside CI).
- Synthesis, floorplan, power grid, placement, clock tree, global and detailed routing, fill and GDS of both levels,
  with no overflow and no router marker.
- Full sign-off runs at both levels, with every mode and corner, on the swap stages (commit 1f73047). The partition
  (P12) passes 27 checks, setup and hold among them, and is OPEN on slew alone. The top (T12) passes 29
  checks, setup, hold, slew, clocks, drop, DRC and LVS among them, and is OPEN on the levels check alone.
- A swap stage at both levels (`flow/lib/swap.tcl`, `flow/lib/vt.tcl`) moves cells between the L, R and SL flavours
  of one footprint on the routed layout, timed by its extraction: slew and setup misses to SL, hold misses one
  flavour slower where setup has room. The flavours' LEF views differ only in implant layers, so no wire changes.
  On P12 it took setup from -16.2 ps to +6.2 ps and slew from 29 pins to 1 at SS with 187 swaps; on T12 it took
  hold at FF from -3.8 ps to +4.5 ps in the flow with 2.
- CI (`.ci/run` with an empty HOME, which calls `make ci`) passed at commit eff86f2 in 13 min.
- `make signoff` in one call from a clean checkout (commit 7bdd427, `runs/clean-signoff.rst`): both levels to GDS,
  both sign-off runs and the own checks, which all pass but flat timing.
- The flow times routed layouts as sign-off does: the stages write the extraction to a SPEF and read it back, with
  the platform's cut resistances. Before, the routed layouts were timed without their wires.
- Flat timing across both levels, the scan shift on the routed netlists and the floorplan, layer and SLVT checks on
  the signed layouts, each shown failing on a bad input under `tests/cases/`. The flat check read most of the
  partitions' nets without parasitics until commit 12e1eeb (the partition SPEF's names did not match the linked
  netlist); it now reads them in full and fails on drivers left without parasitics.

Open:
- Partition slew (`signoff/pending`): on P12's swap stage 1 pin at SS (`g_bank[1].u_bank/_1132_/A`, 320.3 ps, 48 um
  from a scan flop that is already SL) and 4 at FF (320.2 ps, far loads of the BUFx10 `place7542`) stay over 320
  ps. Each needs a buffer, so routing. The ECO stage adds it (`flow/fc_partition/eco.tcl`), but routes only with
  every net laid again (3 h 18 min at 7 threads on P12's earlier ECO): routing just the 2 changed nets met
  DRT-1231 on untouched scan-enable pins and 814 to 1,312 markers in the first pass, and was stopped. The chain
  final, ECO, swap is the way to close it; it has not run.
- The top's levels check stays open while the partition's run is.
- Flat timing on P12's and T12's swap stages (`runs/vt-swap.rst`): in the functional mode, setup -54 ps at SS from
  the top's scan inputs into the partitions' scan flops. The SI setup arc of the scan flop's Liberty has no
  condition beside the two with `SE` in theirs, so holding `scan_en` at 0 does not remove it; how the two levels'
  port budgets share the period on these paths is not yet read. Hold at FF is -3.3 ps (TNS -19 ps) on paths from
  the top's lane data registers into the partitions' lane stores (worst `lane0_data[161]` into `u_partition3`) and
  on one output port, which the top's run, timing the partition by its view, reads with margin. The BIST mode reads
  the same; the shift mode meets both. Neither is yet mended; a false path on the SI pins in the functional modes
  would need a written proof.
- `make signoff` from a clean checkout has not run since the swap stages came in: the figures above come from
  separate `signoff run` calls and own checks on layouts of commit 1f73047, the flat check at commit 12e1eeb
  (`runs/vt-swap.rst`), with the reset and latency checks last run by CI.
- The swap stage judges each swap by the flow's own mode, which leaves `scan_en`, `test_mode` and `mbist_mode`
  free, and by the worst slack at a cell's outputs over the loaded corners; sign-off's functional, shift and BIST
  modes can read a swapped path differently. On these layouts the flow and sign-off agreed within 0.4 ps of setup
  and 2.4 ps of hold.
- The partitions' scan outputs leave through clock-to-output arcs of up to 553 ps in the partition's slow view
  (T12's route stage), and the top met their budget only after its ECO. The likely cause, read from the stitching
  script and not yet measured on the layout, is that each chain ends wherever its band of rows ends rather than
  near its port; ending each chain at the flop nearest its port would change the partition's scan stitching.
- The partition holds 39,010 synthesized cells and 51,359 after the tree and hold repair (P12, routed),
  against the plan's estimate of 27,000 (the specification gives the cause). 112 bank registers drive nothing (`set_bit[1:0]`,
  `result_low`, `data_low`, `address_low` and the bank bits of the queue entries); removing them is an RTL change.
- Known weaknesses, from the bench, the mutants and the documents: the bench cannot inject a write-mask fault (the
  register-file models inject faults on read data only), so BIST's handling of mask faults is not tested, and the
  surviving BIST mutant (a background bit stuck at 1 in masked-out data) stays; a read clock gate's scan enable stuck
  at 0 has no effect that the ports can show; the surviving sequencer mutant (`done_expected` loaded one state early)
  and the surviving control mutant (`result_word` loaded while `result_valid` is 0) are equivalent for every input;
  the lane-conflict bound of the workload run has one cycle of margin (24 against 25); no bench run offers updates
  while a drain's stop is still travelling, so that case rests on the drain model; mixed operations on one vertex in
  one iteration are not simulated; the in-flight count is a second guard that no bench run can see at the ports;
  `ahb_hreadyout` and the edge ready and valid outputs each pass one gate after their flop, which holds them during
  a reset (the interface document says so).
- The floorplan check reads routed wires by their centre lines only. It sees no via or patch, so a via stack in the
  keep-out or a via to a layer above the limit passes, and a wire whose edge but not its centre line enters the
  keep-out passes. It skips the keep-out and layer items when the top does not hold exactly four partitions (the
  orientation item then fails).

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
`make signoff`.

The specification is in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, the integration notes
in `doc/integration.rst` and the review table in `doc/design_review.rst`. Runs and their records are in `runs/`.
