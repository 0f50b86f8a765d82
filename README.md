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

![Routed top level](runs/images/19_tinamou_nvc_final.png)

The picture shows the top as routed in run 19 on the goal's outline: the four
partitions along the south edge, each channel's two map SRAMs on the north
edge of its quarter, and the solver, striper and gatherer at the centre of the
strip.

## State

The figures below come from the layouts of run 19, built from `1ccc7b9`;
the later commits change no file that the build reads. Where a row names
another run, the figure is that run's.

Release 1.1 mends five faults that a self-checking testbench run against
the specification found in release 1.0. A power failure that met the end of
a stopped scan, arming or restore was lost; a stop still started the
commands waiting in a partition's queue, so a dump could start later than
the power-fail table promises; a block whose marker program failed, or that
the host set bad while the vault was armed, entered the dump's block order
without a marker, so the next scan rebuilt another map and the restore lost
the image; and an AXI4-Lite reset during a MAP_DATA write wrote 0 into the
map word. The mends are in `42dcf9e`: decisions on the power-fail level,
a cancel of the partition's waiting commands (`cmd_cancel`), a marker on the
block's last page when page 0 fails, read-only armed map words, and the map
word taken with the request. Each fault has a testbench case that fails on
release 1.0 (`4107da8`), run inside the existing bench runs. The
workload's figures are cycle for cycle those of release 1.0.

Both levels were built again from the mended RTL. The partition's clock tree
came out 0.35 ns deeper, which leaves the top's flops 0.19 ns before the
partitions' on average, so the top's closing ECO now repairs setup to 0.1 ns
in every round (`1ccc7b9`). Flat timing across both levels then meets setup
by 8 ps (5 ps with the merged coupling) and holds 0.556 ns of skew against
the 0.6 ns limit; run 19 gives the figures and what was tried.

Both levels had a whole sign-off run with record on the layouts of
`1ccc7b9` (run 19), whose figures `081b785` records:
the partition's ended in SIGNOFF PASS with 29 checks in 12 min 24 s, and
the top's in SIGNOFF PASS with 30 checks in 45 min, every DRC deck of the
kit included, all with no marker (the slowest, one part of the extra rules
on one thread, 2,240 s).

**Release 1.1 is commit `081b785`** (tag `v1.1`). `make signoff` on a
clean checkout of it, with `build/` linked to an empty folder, rebuilt both
levels byte for byte, passed both with the sign-off command's release bars
(SIGNOFF PASS, 29 and 30 checks) and passed every
project check, in 35 min 4 s in all (run 20). The hand-off views were
rebuilt from these layouts (`make handoff`, 42 files in
`handoff/MANIFEST.txt`) and pass `make check-handoff` and `make
check-views`.
Run 21 repeated that release run on a new machine with the sign-off command
at version 1.6d, on a clean checkout of `ae57d91`: both levels' final DEF
files came out byte for byte those of run 19, both release runs ended in
SIGNOFF PASS (29 and 30 checks) with run 19's figures, and every project
check passed, in 62 min 25 s on the slower cores.

`signoff/pending` is empty: no item is open at either level. Three points
stay open and are listed in run 19. Flat timing across both levels meets
setup by only 8 ps and holds 0.556 ns of skew against 0.6 ns, after the
partition's clock tree came out 0.35 ns deeper for a reason that was not
traced. `axil_clk` reaches the register file about 0.6 to 0.8 ns before
`clk` at the slow corner, although it was matched to `clk` on placement
estimates; every crossing meets timing with its own slack. The partition's
worst supply segment runs at 0.837 of the carried electromigration limit.
`doc/release_notes.rst` gives the figures against every target,
`doc/integration.rst` what the chip must provide and how to time the models,
and `doc/reliability.rst` what the 15-year grade rests on.

| Target | Limit | Measured | Where from |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, whole run with record; with the release bars at `081b785`, and again with sign-off 1.6d | runs 19, 20 and 21 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, whole run with record and every DRC deck of the kit (the slowest 2,240 s); with the release bars at `081b785`, and again with sign-off 1.6d | runs 19, 20 and 21 |
| Setup at slow_1p08V_125C (5% OCV, 8% aging, 0.25 ns), every mode | 0 ns | partition +0.178 ns; top +0.150 ns; flat +0.008 ns | run 19 |
| Hold at every corner, every mode | 0 ns | partition +0.095 ns; top +0.101 ns; flat +0.099 ns | run 19 |
| Skew across both levels, flat | 0.6 ns | 0.556 ns slow, 0.307 ns fast | `make check-flat-timing`, run 19 |
| Coupling between the levels over the partitions | carried by both | flat setup +0.005 ns with the merged extraction, against +0.008 ns | `make check-merged-coupling`, run 19 |
| Clock trunks on Metal4/Metal5 at double width | no wire off | passes at both levels (216 and 420 trunks) | `make check-clock-trunks`, run 19 |
| Transition | 0.8 ns data, 0.4 ns clock | met at both levels (clock 125 ps partition, 114 ps top) | run 19 |
| Static IR drop, fed at the TopMetal2 crossings | 1.5% each, 3% added | partition 0.128%; top 0.101%; added 0.213% / 0.215% | `make check-ir-drop`, run 19 |
| Power on the workload | none | partition 17.32 mW; top 38.6 mW of its own | run 19 |
| Dump: largest interval between codeword starts | 532 clocks | 532 | bench `test=workload`, run 19 |
| Restore: the same, scaled to 8 roots | 532 clocks | 709 at 6 roots (531.75); 132.3 MB/s simulated at 8 roots | bench `test=workload`, `make bench-roots-8`, run 19 |
| Sustained rate per channel | 133 MB/s dump | 132.9 MB/s dump, 100.5 MB/s restore at 6 roots | bench `test=workload`, run 19 |
| Dump after a stopped sequence | the integration notes' power-fail table | within it; measured worst 4,598 clocks after an arming (98 over max(tBERS, tR) + tPROG), 1,754 after a scan (tR 2,000), 22,705 after a restore | bench `test=power_fail`, run 19 |
| Chien roots per clock | 4 to 8, nearest 14,000 partition cells | 6 | run 01, `6fa01d1` |
| Partition cells (planned 14,000) | 28,000 | 14,333 synthesized, 17,972 placed | run 19 |
| Top cells of its own (planned 34,000) | 68,000 | 36,079 synthesized, 52,347 placed | run 19 |
| Partition area | 880,000 um2 | 841,049 um2 (1,229.28 x 684.18 um) | run 19 |
| Die area, 5:1 | 5,400,000 um2 | 5,381,601 um2 (5,196.00 x 1,035.72 um); the strip's worst edge needs 74% of its router tracks | runs 15 and 19 |
| Partition utilization at start | 52% | 55.1% after the ECO | floorplan check, run 19 |
| Channels between partitions | 30 um | 20.00 um | floorplan check, run 19 |
| Restore-buffer peak | 1,024 bytes | 642 in the sign-off bench; 830 at 6 roots and 947 at 8 with staggered reads; in step 654 at 8 roots, and at 6 roots a fill that grows with the restore's length up to the room check (669 over 6 pages, 969 over 41) | bench `test=contention`, `make bench-round-trip`, `bench-roots-8`, bench `test=workload +round_trip_stagger=0`, run 19 |
| Coverage of lines and branches | 90% | top 97.6% and 95.5%; partition 97.9% and 97.4% | run 19 |
| Mutants caught | 85% of all, 70% of control | top 90% (27 of 30) and 85% (17 of 20); partition 86.7% and 95% | run 19 |
| Syndrome-to-locator round trip, no contention | 44 clocks | 40 from the first syndrome beat (35 from the last, as the specification counts) | `make bench-round-trip`, run 19 |
| Timing models against the routed block | never optimistic | never optimistic, at most 88.6 ps pessimistic (bound 100 ps), every mode, slow and fast | `make check-handoff`, run 19 |
| Supply current, 15 years at 125 C | carried limit | worst 0.837 (partition, a Metal1 rail) and 0.747 (top) | `make check-supply-em`, run 19 |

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
inputs. On a clean checkout of `081b785`, with an empty home, it took
16 min 45 s and passed.

`make place-top` synthesizes and places both levels, `make signoff-build`
takes both to GDS, and `make signoff` then runs the sign-off command on both
levels with its release bars, the partition first (`SIGNOFF_FLAGS=` runs
them without), and the project's own checks: `check-clock-trunks`,
`check-flat-timing` (one session for each corner), `check-merged-coupling`,
`strip-crossings`, `check-ir-drop`, `check-supply-em`, `four-state` and
`scan-shift`. On a clean checkout of `081b785` it took 35 min 4 s. `make handoff` writes the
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
command (version 1.6d in run 21), which is the project's sign-off. Only SIGNOFF PASS counts as signed
off. Make `build/` a link to a scratch folder before you build.

The partition's Metal5 band over its north edge (`PARTITION_BAND_HEIGHT`,
150 um) and the slice regions are part of the default flow since run 17.
`PARTITION_BAND_HEIGHT=0` on make's command line builds the partition
without the band; it joins the record of the step it changes, so a build
folder redoes that step and the ones after it. `make check-merged-coupling`
times both levels flat again with each level's extraction seeing the other
level's wires over the partitions.
