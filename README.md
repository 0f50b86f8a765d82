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

![Routed top level](runs/images/13_tinamou_nvc_final.png)

The picture shows the top as routed in run 13 (layout 15): the four partitions
along the south edge, each channel's two map SRAMs on the north edge of its
quarter, and
the solver, striper and gatherer at the centre of the strip.

## State

The RTL changed after the freeze at `249b168` for two reasons from reports: each
channel's maps, allocators and map merge moved into a map group beside its maps
(`d59d8e7`), because the top's setup misses of runs 09 and 10 ran from the maps
at the die's ends to the merge at its centre, and each partition takes the
top's power-up clear, because gate-level runs from random starts found its
reset synchronizer unreset for two clocks. Both levels were rebuilt from that
RTL with the scripts of `92bf616` (runs 11 and 12). The flow's parasitics are
scaled to sign-off's extraction, and the flow's setup, hold and slew figures
now agree with sign-off's.

The partition signs off on its own, and the top does not. The partition's whole
run 12 ends in SIGNOFF PASS (29 checks, DRC and LVS included, 18 minutes 52
seconds). The top's final layout is layout 15 of run 13 (scripts of
`8e02121`): every sign-off check run on it passes (slack in every mode at
every corner, electrical limits, antenna, clocks, crossings, equivalence,
placement, grid, routing, power, IR drop, gate-level runs from random starts
and LVS, for which the partition's DRC and LVS were run again on its freshly
streamed GDS), the kit's main DRC rules pass with no marker, and flat skew
reads 0.520 ns at the slow corner
against 0.6 ns. It misses the outline goal (6.73 mm2 against 5.40 mm2),
because the top did not route in the locked outline (run 11). Its DRC with
the kit's extra rules was not judged: on layout 12, the whole run 12 had
ended five of its six extra decks with no marker after more than three hours,
and the sixth was still running when this was written. The project's flat
timing check fails on the flow's setup of -0.013 ns on one endpoint, where
sign-off reads +0.055 ns. Bench, coverage and mutants judge the RTL, unchanged
since run 12.

`signoff/pending` lists every open item with its figure and cause.

| Target | Limit | Measured | Where from |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | run 12, `ba2c197` |
| Top sign-off | SIGNOFF PASS | not passed: outline goal; DRC's extra rules not judged (main rules pass) | run 13, `8e02121` (every other check) |
| Setup at slow_1p08V_125C (5% OCV, 8% aging, 0.25 ns), every mode | 0 ns | partition +0.288 ns; top +0.055 ns | runs 12 and 13 |
| Hold at slow and fast corners, every mode | 0 ns | partition +0.092 ns; top +0.085 ns | runs 12 and 13 |
| Skew across both levels, flat | 0.6 ns | 0.520 ns slow, 0.268 ns fast | `make check-flat-timing`, run 13 |
| Clock trunks on Metal4/Metal5 at double width | no wire off | passes at both levels | `make check-clock-trunks`, run 12 |
| Transition | 0.8 ns data, 0.4 ns clock | met at both levels (top 0.747 ns) | runs 12 and 13 |
| Static IR drop, both levels added | 3% (1.5% each) | 0.132% (VDD), 0.162% (VSS); top 0.077% and 0.075% | `scripts/ir_drop_sum.py`, runs 12 and 13 |
| Dump: largest interval between codeword starts | 532 clocks | 532 | bench `test=workload`, `ba2c197` |
| Restore: the same, scaled to 8 roots | 532 clocks | 709 at 6 roots (531.75) | bench `test=workload`, `ba2c197` |
| Sustained rate per channel | 133 MB/s dump | 132.9 MB/s dump, 100.5 MB/s restore at 6 roots | bench `test=workload`, `ba2c197` |
| Chien roots per clock | 4 to 8, nearest 14,000 partition cells | 6 | run 01, `6fa01d1` |
| Partition cells (planned 14,000) | 28,000 | 14,348 synthesized, 18,111 placed | run 12 |
| Top cells of its own (planned 34,000) | 68,000 | 35,541 synthesized, 49,805 placed | run 13 |
| Partition area | 880,000 um2 | 841,049 um2 (1,229.28 x 684.18 um) | run 12 |
| Die area, 5:1 | 5,400,000 um2 | 6,731,039 um2 (5,800.32 x 1,160.46 um), open | runs 11 to 13 |
| Partition utilization at start | 52% | 55.1% after the ECO | floorplan check, run 12 |
| Channels between partitions | 30 um | 20.00 um | floorplan check, run 12 |
| Restore-buffer peak | 1,024 bytes | 642 | bench `test=contention`, `ba2c197` |
| Coverage of lines and branches | 90% | 97.9% and 97.4% (partition run) | run 12 |
| Mutants caught | 85% of all, 70% of control | top 86.7% (26 of 30) and 85% (17 of 20); partition 86.7% and 95% | run 12 |
| Bench runs together | 40 s | 32.6 s | run 12 |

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
| `scripts/` | the project's own checks: floorplan, clock trunks, flat timing across both levels, IR-drop sum, scan shift and four-state reset simulations, strip crossings and the CI flow checks; the parasitic correlation and the unit cell count |
| `tests/cases/` | bad inputs on which each of the project's checks is seen to fail (`make check-bad-inputs`) |

## Building and testing

The test command, which CI runs:

    make ci

It runs the model's self-test, the Chien and correction unit test at 4 to 8
roots, the four-state reset simulation, the testbench with its mutants and its
coverage through the sign-off command (and the partition's coverage alone), the
flow through global placement of the partition with its checks and an
equivalence proof of its netlist, and the early constraint check of both
levels. On a clean checkout of `9467995` it took 16 minutes 8 seconds and
passed.

`make place-top` synthesizes and places both levels, `make signoff-build`
takes both to GDS, and `make signoff` then runs the sign-off command on both
levels and the project's own checks: `check-clock-trunks`,
`check-flat-timing` (one session for each corner), `check-ir-drop`,
`four-state` and `scan-shift`. `make check-bad-inputs` shows each of these
checks failing on a bad input from `tests/cases/`. `make strip-crossings` counts
the nets that cross the quarter lines of the top's strip, `make unit-sizes`
counts the cells of each of the top's units, and `make rc-correlation`
measures the flow's parasitics against sign-off's and writes
`flow/rc_correlation.tcl`. The tools it needs are the
machine's own: the synthesis, layout and equivalence programs named in
`tools/README.rst`, OpenROAD-flow-scripts, Verilator, Yosys and the `signoff`
command, which is the project's sign-off. Only SIGNOFF PASS counts as signed
off. Make `build/` a link to a scratch folder before you build.
