# Tinamou-NVC

Tinamou-NVC is the power-loss vault controller of a flash-backed DRAM module.
When the module loses power, it takes the DRAM image from a 64-bit AXI4-Stream,
stripes it over four NAND channels of two dies each, protects every 512-byte
sector with a binary BCH code that corrects 12 bits (GF(2^13), t = 12), and skips
bad blocks. At boot it reads the image back, corrects it and streams it out
again. It is built on IHP SG13G2 at 133 MHz for a 15-year grade at 125 C, as four
copies of one channel partition (`nvc_channel`) and a top (`tinamou_nvc`) that
holds the shared locator solver, the striper and gatherer, the bad-block maps and
the register file.

![Routed top level](runs/images/17_tinamou_nvc_final.png)

The picture shows the top as routed in run 17 on the goal's outline: the four
partitions along the south edge, each channel's two map SRAMs on the north
edge of its quarter, and the solver, striper and gatherer at the centre of the
strip.

## State

The figures below come from the layouts of run 17, built from `07ff7b5`
and signed off at `7355806` and, with the release bars, at `5ba8165`; the
commits between them change no layout. Where a row names another run, the
figure is that run's.

The top now closes on the goal's outline, 5,196.00 x 1,035.72 um
(5,381,601 um2 against 5,400,000 um2), down from 6.27 mm2 on layout 18. Run 15
counted what crosses the strip at that outline and chose two changes, which
run 17 builds: each channel's solver slice and its partition's boundary
registers fenced beside that partition's pins (an RTL change, `191626b`, with
the testbench's figures cycle for cycle unchanged), and a 150 um band of
Metal5 over every partition that the partition leaves to the top. The worst
edge of the strip now needs 74% of its router tracks, against 165% before
(`make crossing-table`), and the top routes with no violation. At that
outline the tree builder's clock left 0.818 ns of skew across both levels,
over the 0.6 ns limit; the clock is now balanced on the global routes and in
the closing ECO, and the band south of the partitions is blocked during
placement, which gives 0.492 ns at slow and 0.257 ns at fast.

Both levels sign off on one commit, `7355806` (run 17): the partition's
whole run ended in SIGNOFF PASS with 29 checks in 13 min 10 s, and the top's
in SIGNOFF PASS with 30 checks in 67 min 30 s, every DRC deck of the kit
included. All nine decks ended with no marker; the slowest, one part of the
extra rules on one thread, took 3,348 s (15,455 s on layout 18 in run 16).

**Release 1.0 is commit `5ba8165`** (tag `v1.0`). `make signoff` on a clean
checkout of it, with `build/` linked to an empty folder, rebuilt both levels
byte for byte in 7 min 8 s, passed both with the sign-off command's release
bars (SIGNOFF PASS, 29 and 30 checks) and passed every project check, in
30 min 54 s in all (run 18). The hand-off views were rebuilt from these
layouts (`make handoff`, 42 files in `handoff/MANIFEST.txt`) and pass
`make check-handoff` and `make check-views`.

`signoff/pending` is empty: no item is open at either level. One point of
the clock plan is not met on the routed layout and stays open: `axil_clk`
is matched to `clk` at the register file on placement estimates, and after
routing and the clock balance it reaches the register file about 0.68 ns
before `clk` at the slow corner. Every crossing meets timing with its own
slack; run 17 gives the figures and a tried fix. The partition's worst
supply segment runs at 0.945 of the carried electromigration limit, a
margin that a change to its band must keep. The hand-off
views are built by `make handoff` and listed in `handoff/MANIFEST.txt`;
`doc/release_notes.rst` gives the figures against every target,
`doc/integration.rst` what the chip must provide and how to time the models,
and `doc/reliability.rst` what the 15-year grade rests on.

| Target | Limit | Measured | Where from |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, at `7355806`; with the release bars at `5ba8165` | runs 17 and 18 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, at `7355806`, with every DRC deck of the kit (the slowest 3,348 s); with the release bars at `5ba8165` | runs 17 and 18 |
| Setup at slow_1p08V_125C (5% OCV, 8% aging, 0.25 ns), every mode | 0 ns | partition +0.584 ns; top +0.203 ns; flat +0.155 ns | run 17 |
| Hold at every corner, every mode | 0 ns | partition +0.095 ns; top +0.076 ns; flat +0.099 ns | run 17 |
| Skew across both levels, flat | 0.6 ns | 0.492 ns slow, 0.257 ns fast | `make check-flat-timing`, run 17 |
| Coupling between the levels over the partitions | carried by both | flat setup +0.150 ns with the merged extraction, against +0.155 ns; hold and skew within 1 ps | `make check-merged-coupling`, run 17 |
| Clock trunks on Metal4/Metal5 at double width | no wire off | passes at both levels (207 and 405 trunks) | `make check-clock-trunks`, run 17 |
| Transition | 0.8 ns data, 0.4 ns clock | met at both levels (clock 130 ps partition, 105 ps top) | run 17 |
| Static IR drop, fed at the TopMetal2 crossings | 1.5% each, 3% added | partition 0.144%; top 0.095%; added 0.225% (VDD) and 0.239% (VSS) | `make check-ir-drop`, run 17 |
| Power on the workload | none | partition 17.35 mW; top 38.1 mW of its own | run 17 |
| Dump: largest interval between codeword starts | 532 clocks | 532 | bench `test=workload`, run 17 |
| Restore: the same, scaled to 8 roots | 532 clocks | 709 at 6 roots (531.75); 132.3 MB/s simulated at 8 roots | bench `test=workload`, run 17; `make bench-roots-8`, run 16 |
| Sustained rate per channel | 133 MB/s dump | 132.9 MB/s dump, 100.5 MB/s restore at 6 roots | bench `test=workload`, run 17 |
| Chien roots per clock | 4 to 8, nearest 14,000 partition cells | 6 | run 01, `6fa01d1` |
| Partition cells (planned 14,000) | 28,000 | 14,348 synthesized, 18,027 placed | run 17 |
| Top cells of its own (planned 34,000) | 68,000 | 36,106 synthesized, 53,180 placed | run 17 |
| Partition area | 880,000 um2 | 841,049 um2 (1,229.28 x 684.18 um) | run 17 |
| Die area, 5:1 | 5,400,000 um2 | 5,381,601 um2 (5,196.00 x 1,035.72 um); the strip's worst edge needs 74% of its router tracks | runs 15 and 17 |
| Partition utilization at start | 52% | 55.2% after the ECO | floorplan check, run 17 |
| Channels between partitions | 30 um | 20.00 um | floorplan check, run 17 |
| Restore-buffer peak | 1,024 bytes | 642 in the sign-off bench; 830 at 6 roots and 947 at 8 with staggered reads | bench `test=contention`, run 17; `make bench-round-trip`, `bench-roots-8`, run 16 |
| Coverage of lines and branches | 90% | 97.9% and 97.4% (partition run) | run 17 |
| Mutants caught | 85% of all, 70% of control | top 90% (27 of 30) and 85% (17 of 20); partition 86.7% and 95% | run 17 |
| Syndrome-to-locator round trip, no contention | 44 clocks | 40 from the first syndrome beat (35 from the last, as the specification counts) | `make bench-round-trip`, run 16; cycle for cycle the same after the slices (`191626b`) |
| Timing models against the routed block | never optimistic | never optimistic, at most 97.1 ps pessimistic (bound 100 ps), every mode, slow and fast | `make check-handoff`, run 17 |
| Supply current, 15 years at 125 C | carried limit | worst 0.945 (partition, a Metal1 rail) and 0.667 (top) | `make check-supply-em`, run 17 |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `nvc_pkg.sv` holds `CHIEN_ROOTS` |
| `model/` | reference model of the code, formats and vote; the testbench's scoreboard |
| `tb/` | top-level testbench, NAND die model, bus drivers, and the Chien and correction unit test |
| `constraints/` | SDC of each level by mode (`func`, `shift`, `capture`) and the flow's own file |
| `flow/` | floorplan, macro, pin, power-grid, scan and placement scripts for OpenROAD-flow-scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs; see `tools/README.rst` |
| `signoff/` | sign-off configuration of both levels and the open items |
| `doc/` | specification, interface, design review, integration notes, reliability, release notes |
| `handoff/` | manifest of the hand-off views, generated by `make handoff` |
| `runs/` | table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks: floorplan, clock trunks, flat timing across both levels, IR-drop sum, scan shift and four-state reset simulations, strip crossings and the CI flow checks; the parasitic correlation, the unit and origin cell counts, the supply feed points and currents, the pin table, and the hand-off views and their checks (`scripts/handoff/`) |
| `tests/cases/` | bad inputs on which each of the project's checks is seen to fail (`make check-bad-inputs`) |

## Building and testing

The test command, which CI runs:

    make ci

It runs the model's self-test, the Chien and correction unit test at 4 to 8
roots, the four-state reset simulation, the testbench with its mutants and its
coverage through the sign-off command (and the partition's coverage alone), the
flow through global placement of the partition with its checks and an
equivalence proof of its netlist, the early constraint check of both levels,
and the testbench's round-trip probes and 8-root workload with their bad
inputs. On a clean checkout of `5ba8165`, with an empty home, it took
12 min 55 s and passed.

`make place-top` synthesizes and places both levels, `make signoff-build`
takes both to GDS, and `make signoff` then runs the sign-off command on both
levels with its release bars, the partition first (`SIGNOFF_FLAGS=` runs
them without), and the project's own checks: `check-clock-trunks`,
`check-flat-timing` (one session for each corner), `check-merged-coupling`,
`strip-crossings`, `check-ir-drop`, `check-supply-em`, `four-state` and
`scan-shift`. On a clean checkout of `5ba8165` it took 30 min 54 s. `make handoff` writes the
hand-off views of both levels into `build/handoff/` and the manifest
`handoff/MANIFEST.txt`, and `make check-handoff` checks them. `make
check-bad-inputs` shows each of the project's checks failing on a bad input
from `tests/cases/`. `make check-views` checks the views as
written. `make strip-crossings` counts the nets that cross the
quarter lines of the top's strip, `make crossing-table` classifies them by
unit pair with the router's tracks, `make partition-band-top` and
`partition-band-route` measure a Metal5 band over the partitions, `make unit-sizes` counts the cells of each
of the top's units, `make cell-classes` counts each layout's cells by origin,
`make rc-correlation` measures the flow's parasitics against sign-off's and
writes `flow/rc_correlation.tcl`, `make power-sources` writes sign-off's
supply feed points, and `make pin-table` the integration notes' pin table. The tools it needs are the
machine's own: the synthesis, layout and equivalence programs named in
`tools/README.rst`, OpenROAD-flow-scripts, Verilator, Yosys and the `signoff`
command, which is the project's sign-off. Only SIGNOFF PASS counts as signed
off. Make `build/` a link to a scratch folder before you build.

The partition's Metal5 band over its north edge (`PARTITION_BAND_HEIGHT`,
150 um) and the slice regions are part of the default flow since run 17.
`PARTITION_BAND_HEIGHT=0` on make's command line builds the partition
without the band; it joins the record of the step it changes, so a build
folder redoes that step and the ones after it. `make check-merged-coupling`
times both levels flat again with each level's extraction seeing the other
level's wires over the partitions.
