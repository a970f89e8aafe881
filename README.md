# tomah-fc

tomah-fc is the frontier-compaction and scatter cluster of a graph-analytics accelerator, in ASAP7 at 1.1 GHz. Four
hardened, mirrored partitions of 2,048 vertices sit around a spine that holds the update crossbar, an AHB-Lite
register port and the memory BIST controller. Each partition scans its frontier bitmap into a dense queue for the
edge-processing tile, and applies the tile's updates (unsigned min or add) to eight property banks, setting a bit in
the next frontier for every update that changes a value. The design has 44 register-file macros, full scan and
memory BIST.

![Routed tomah_fc, run T12's ECO](runs/tomah_fc-eco.png)

**The design is not signed off.** `make signoff` has run in one call from a clean checkout at commit 7bdd427
(`runs/clean-signoff.rst`). The partition (run P12, final stage) is OPEN: setup -16.2 ps at SS on 25 endpoints of
the banks' adds and 29 data pins over the slew limit. The top (run T12, ECO stage, on P12's views) meets setup
everywhere (+0.66 ps at SS), clock-pin slew, port skew, drop, DRC and LVS; it misses hold at FF by 2.2 ps on one scan
path, and its run read FAIL only because two pending rows had nothing left under them (since removed; `--only
slack,clocks` then reads OPEN). Flat timing across both levels misses setup by 36 ps and hold by 33 ps.

## Targets and results

Each figure names the run that made it, in `runs/index.rst`, or the check that measured it. The partition's
sign-off figures come from P12's final layout and the top's from T12's ECO layout, both from `make signoff
THREADS=8 SIGNOFF_ARGS=--record` on a clean clone of commit 7bdd427 (figures in `runs/signoff.csv`). The partition's
flow ran with 8 threads, the top's with 6 and its ECO with 8. Every timing figure rests on the typical-only
register-file views, derated by 10%, and is an estimate.

| target | limit | measured | from |
|---|---|---|---|
| sustained update rate, collision-free traffic | 8.0 a cycle | 8.00 | bench run `+test=workload` |
| complete BIST run | under 20,000 cycles | 3,113 | bench run `+test=mbist` |
| north edge to property write, no contention | at most 10 cycles | 8 (every port, partition and bank) | `make check-latency` |
| core clock, setup at SS, partition | 0 ps | -16.2 ps, 25 endpoints (TNS -0.16 ns); P10 read -89.9 ps | sign-off on P12 |
| core clock, setup at SS, top | 0 ps | +0.66 ps, scan outputs included (T10 missed by 40.8 ps) | sign-off on T12's ECO |
| hold at SS and FF | 0 ps | partition +0.7 ps and +3.6 ps; top met at SS, -2.2 ps at FF on one scan path | sign-off on P12, T12's ECO |
| flat timing, both levels | 0 ps | setup -36 ps at SS (scan inputs into the partitions, functional mode); hold -29 ps at SS and -33 ps at FF, inside the partitions; shift mode met | `make check-flat-timing` on P12 and T12's ECO |
| clock-pin slew at TT | 60 ps | 39.9 ps partition, 22.2 ps top (port-register skew 24.8 ps and 43.96 ps, limit 45.45) | sign-off on P12, T12's ECO |
| static IR drop | 1% partition, 2% top | 0.299% partition, 1.437% top | sign-off on P12, T12's ECO |
| DRC, LVS, equivalence, gate simulation | clean | pass at both levels; DRC on the windows that the deck drew, 42 of 210 (partition) and 211 of 1,054 (top) | sign-off on P12, T12's ECO |
| router markers | none | 0 at both levels | runs P12 (final), T12 (ECO) |
| partition utilization | 54% | 53.5% on the routed P12 (61.1% on P10) | `make check-floorplan` on P12's final layout |
| channels between partitions | at most 12 um | 10.248 um | `make check-floorplan` on T12's ECO layout |
| SLVT share at each level | at most 28% | 7.7% partition, 4.6% top | `scripts/check_vt_share.py` on the signed netlists of P12, T12 |
| scan chain length | at most 700 flops | 631 (13 partition chains), 562 (8 spine clk chains), 251 (hclk chain) | `make check-floorplan` on P12 and T12 |
| scan shift through every chain | every chain | 61 chains, 64 bits each, on the routed netlists | `make check-scan-shift` on the signed netlists of P12, T12 |
| RTL line and branch coverage | 90% | 99.1% and 99.2% (tomah_fc), 100% (fc_partition) | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30 and 19 of 20 (tomah_fc), 29 of 30 and 20 of 20 (fc_partition) | sign-off mutants on P12 and T12's ECO |
| planned cells | 54,000 partition, 34,000 top, 1.5 times that synthesized | 39,010 and 14,392 synthesized; 51,359 routed and 23,677 after the top's ECO | synthesis, runs P12, T12 |

## Status

Closed:
- RTL of both levels, the reference model and the self-checking bench (eleven runs), which passes `signoff run
  --only lock,design,bench,coverage,mutants` at both levels. Coverage and mutants run in CI.
- Murphi models of the bank pipeline and of the credit flow and drain (`make model`, outside CI).
- Synthesis, floorplan, power grid, placement, clock tree, global and detailed routing, fill and GDS of both levels,
  with no overflow and no router marker.
- Full sign-off runs at both levels, with every mode and corner. The partition (P12) passes 25 checks, among them
  timing at hold, clocks, drop, DRC, LVS, equivalence, the registers check, crossings, gate simulation, power and
  mutants, and its verdict is OPEN on the two pending rows. The top (T12's ECO) passes 26 checks, setup, clocks,
  drop, DRC and LVS among them.
- `make signoff` in one call from a clean checkout (commit 7bdd427, `runs/clean-signoff.rst`): both levels to GDS,
  both sign-off runs and the own checks, which all pass but flat timing.
- The flow times routed layouts as sign-off does: the stages write the extraction to a SPEF and read it back, with
  the platform's cut resistances. Before, the routed layouts were timed without their wires.
- Flat timing across both levels, the scan shift on the routed netlists and the floorplan, layer and SLVT checks on
  the final layouts, each shown failing on a bad input under `tests/cases/`.

Open:
- Partition sign-off of P12's final layout (`signoff/pending`): setup -16.2 ps at SS on 25 endpoints, the end of
  bank 4's add into `result_data[62]`, and 29 data pins of the banks' compute logic over 320 ps of slew at SS (worst
  364 ps), 10 at FF. The flow's extraction read the same setup figure.
- The partition's ECO stage (`make fc_partition-eco`) repairs slew on 9 nets, setup to -3.1 ps and hold with 289
  hold buffers, and now routes every signal net again along its guides: it routed with no marker in 3 h 18 min,
  but its extraction reads setup -20.8 ps at SS (TNS -332 ps), worse than the final stage, with hold met (+8.0 ps
  at FF). The partition is therefore signed at its final stage. The banks' adds into `result_data` and the clock
  gates' enables in `u_lane0` lead.
- The top (T12's ECO, which also routes every net again) misses hold at FF by 2.2 ps on one scan path, from a flop
  behind a clock gate to the SI pin of a flop on the register tree (`signoff/pending`). A trial with 20 ps of hold
  margin met hold in the flow (+9.3 ps at FF) but lost setup (-10.9 ps at SS), and was not taken
  (`runs/clean-signoff.rst`). The levels check stays open while the partition's run does.
- Flat timing on P12 and T12's ECO: setup -36 ps at SS from the scan inputs into the partitions' scan flops in the
  functional mode, which neither level's own run reads, and hold -29 ps at SS and -33 ps at FF inside the
  partitions, where the partition alone meets hold (+3.6 ps at FF): on the worst path the two flops' clock
  arrivals are 67.6 ps apart flat. The shift mode meets both. The cause of both gaps is not yet found; P10 and T10
  showed the same hold gap (31 ps).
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
