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

![Routed top level](runs/images/07_tinamou_nvc_final.png)

The picture shows the top as routed in run 07: the four partitions along the
south edge, the eight map SRAMs on the north edge and the solver's logic in the
strip between them.

## State

The RTL is frozen at `249b168` (runs/ records the freeze). Both levels have been
taken from that RTL through scan, clock trees, routing, ECO and GDS (run 07),
and each has had a whole sign-off run in every mode at every corner. The
partition is signed off: its run 08 ends in SIGNOFF PASS. The top is not signed
off: its whole run 09 passes timing budgets, electrical limits, clocks, grid,
routing, power, equivalence, bench and coverage, and misses setup by 0.299 ns on
three map read paths, the antenna rule on two nets into partitions, the
gate-level runs from random starts, the crossing check of the partitions' own
synchronizers and the mutation bar, and its DRC had not ended when this was
written; run 10 mends the antennas, the crossings and the unread address bits,
and leaves the rest. Skew across both levels reads
0.605 ns at the slow corner against 0.6 ns. `signoff/pending` lists every open
item with its figure, and every one of them is a miss of the top or of the
project's own checks.

| Target | Limit | Measured | Where from |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | run 08, `2ae0034` |
| Top sign-off | SIGNOFF PASS | not passed: setup on three paths, gate-level runs from random starts, mutants; DRC not judged (unfinished) | run 09, `15dbcf3`; run 10, `e3d09e9` |
| Setup at slow_1p08V_125C (5% OCV, 8% aging, 0.25 ns), every mode | 0 ns | partition +0.270 ns; top -0.290 ns (3 endpoints) | runs 08 and 10 |
| Hold at slow and fast corners, every mode | 0 ns | partition +0.038 ns; top +0.077 ns | runs 08 and 09 |
| Skew across both levels, flat | 0.6 ns | 0.605 ns slow, 0.2 ns fast | `make check-flat-timing`, run 10 |
| Clock trunks on Metal4/Metal5 at double width | no wire off | passes at both levels | `make check-clock-trunks`, run 10 |
| Transition | 0.8 ns data, 0.4 ns clock | met at both levels | runs 08 and 09 |
| Static IR drop, both levels added | 3% (1.5% each) | partition 0.070%, top 0.08% (VDD) and 0.09% (VSS), 0.16% added, from run 09's IR logs | runs 08 and 09 |
| Dump: largest interval between codeword starts | 532 clocks | 532 | bench `test=workload`, `2ae0034` |
| Restore: the same, scaled to 8 roots | 532 clocks | 709 at 6 roots (531.75) | bench `test=workload`, `2ae0034` |
| Sustained rate per channel | 133 MB/s dump | 132.9 MB/s dump, 100.5 MB/s restore at 6 roots | bench `test=workload`, `2ae0034` |
| Chien roots per clock | 4 to 8, nearest 14,000 partition cells | 6 | run 01, `6fa01d1` |
| Partition cells (planned 14,000) | 28,000 | 14,314 synthesized, 17,715 placed | run 08 |
| Top cells of its own (planned 18,000) | 36,000 | 34,575 synthesized, 47,109 placed | run 07 |
| Partition utilization at start | 52% | 53.0% at placement, 54.6% final | floorplan check, run 07 |
| Die outline | 5:1 | 5,991.36 x 1,198.26 um (7.18 mm2); partition 1,151.04 x 729.54 um | run 07 |
| Channels between partitions | 30 um | 20.16 um | floorplan check, run 07 |
| Restore-buffer peak | 1,024 bytes | 642 | bench `test=contention`, `2ae0034` |
| Coverage of lines and branches | 90% | 97.9% and 97.2% | run 08 |
| Mutants caught | 85% of all, 70% of control | partition 86.7% and 95%; top 76.7% (23 of 30) | run 08; CI at `2ae0034` |
| Bench runs together | 40 s | 28.5 s | run 08 |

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
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks: floorplan, clock trunks, flat timing across both levels, IR-drop sum, scan shift and four-state reset simulations, and the CI flow checks |
| `tests/cases/` | bad inputs on which each of the project's checks is seen to fail (`make check-bad-inputs`) |

## Building and testing

The test command, which CI runs:

    make ci

It runs the model's self-test, the Chien and correction unit test at 4 to 8
roots, the four-state reset simulation, the testbench with its mutants and its
coverage through the sign-off command (and the partition's coverage alone), the
flow through global placement of the partition with its checks and an
equivalence proof of its netlist, and the early constraint check of both
levels. On a clean checkout of `54a9a80` it took 16 minutes 3 seconds and
passed, with the top's mutants open as listed.

`make place-top` synthesizes and places both levels, `make signoff-build`
takes both to GDS, and `make signoff` then runs the sign-off command on both
levels and the project's own checks: `check-clock-trunks`,
`check-flat-timing` (one session for each corner), `check-ir-drop`,
`four-state` and `scan-shift`. `make check-bad-inputs` shows each of these
checks failing on a bad input from `tests/cases/`. The tools it needs are the
machine's own: the synthesis, layout and equivalence programs named in
`tools/README.rst`, OpenROAD-flow-scripts, Verilator, Yosys and the `signoff`
command, which is the project's sign-off. Only SIGNOFF PASS counts as signed
off. Make `build/` a link to a scratch folder before you build.
