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

![Routed top level](runs/images/04_tinamou_nvc_final.png)

The picture shows the top as routed in run 04: the four partitions along the
south edge, the eight map SRAMs on the north edge and the solver's logic in the
strip between them.

## State

The trial netlist is complete: specification, reference model, full RTL,
testbench, constraints by mode, and both levels synthesized and placed at full
size (run 02). A first full pass then took both levels through scan, clock
trees, routing and GDS (runs 03 and 04). It is not signed off. The partition's
first whole sign-off run (run 05) passes DRC, LVS, routing, antennas and setup,
and misses hold by 16 ps in the test modes; its bench did not build there. The
top has had no whole run; it misses setup by 0.129 ns and the 0.8 ns
transition limit on 7 pins when the sign-off command times its extracted
layout, its clock tree is not yet balanced across the hierarchy, and 8 mutants
survive (24 of 30 caught, 85% needed). `signoff/pending`
lists every open item with its figure.

| Target | Limit | Measured | Where from |
|---|---|---|---|
| Core clock: placed setup WNS at slow_1p08V_125C (5% OCV, 8% aging, 0.25 ns) | within 5% of 7.5 ns (-0.375 ns) | partition +0.902 ns, top +0.511 ns, TNS 0 in every mode | run 02, `e599475` |
| Dump: largest interval between codeword starts | 532 clocks | 532 | bench `test=workload`, `e64e2a7` |
| Restore: the same, scaled to 8 roots | 532 clocks | 709 at 6 roots (531.75) | bench `test=workload`, `e64e2a7` |
| Sustained rate per channel | 133 MB/s dump | 132.8 MB/s dump, 100.4 MB/s restore at 6 roots | bench `test=workload`, `e64e2a7` |
| Chien roots per clock | 4 to 8, nearest 14,000 partition cells | 6 (14,194 cells) | run 01, `6fa01d1` |
| Partition cells (planned 14,000) | 28,000 | 14,194 synthesized, 16,846 placed | runs 01 and 02 |
| Top cells of its own (planned 18,000) | 36,000 | 33,848 synthesized, 46,207 placed | runs 01 and 02 |
| Partition utilization at start | 52% | 52.8% | run 02 |
| Die outline | 5:1 | 5,103.36 x 1,020.60 um at placement (run 02); 5,991.36 x 1,198.26 um to route (run 04) | runs 02 and 04 |
| Syndrome-to-locator round trip | 44 clocks | 36 | counted from the RTL; no kept test measures it yet |
| Restore-buffer peak | 1,024 bytes | 655 | bench `test=contention`, `e64e2a7` |
| Mutants caught | 85% of all, 70% of control | 80% (24 of 30), 75% (15 of 20) | CI at `22df0f4` |
| Routed partition: setup, hold slow/fast, router violations | met, 0 | +0.291 ns, +0.227/+0.086 ns, 0 | run 03, `db540f9` |
| Routed partition, whole sign-off run: setup, hold, DRC, LVS | met, clean | +0.289 ns, -0.016 ns in the test modes, DRC and LVS pass | run 05, `65522e4` |
| Routed top, timed by the sign-off command: setup, hold, transition | met, 0.8 ns | -0.129 ns, +0.042 ns, 7 pins over (1.035 ns) | run 04, `db540f9` |
| Clock trunks on Metal4/Metal5 at double width | no wire off | partition passes; top fails on 2 nets (8 um) | run 04 |
| Skew across both levels, IR drop 3% | 0.6 ns, 3% | not measured yet (skew estimated near 1.0 ns) | |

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
| `scripts/` | floorplan check and the CI flow checks |

## Building and testing

The test command, which CI runs:

    make ci

It runs the model's self-test, the Chien and correction unit test at 4 to 8
roots, the testbench and its mutants through the sign-off command, the flow
through global placement of the partition with its checks and an equivalence
proof of its netlist, and the early constraint check of both levels. On a clean
checkout of `22df0f4` it took 15 minutes 21 seconds and passed, with the
mutants open as listed. The twelve bench runs take 42 s together there, just
over the 40 s that the bench should keep to.

`make place-top` synthesizes and places both levels, `make signoff-build`
takes both to GDS, and `make signoff` then runs the sign-off command on both
levels and the project's own checks. The tools it needs are the
machine's own: the synthesis, layout and equivalence programs named in
`tools/README.rst`, OpenROAD-flow-scripts, Verilator, Yosys and the `signoff`
command, which is the project's sign-off. Only SIGNOFF PASS counts as signed
off. Make `build/` a link to a scratch folder before you build.
