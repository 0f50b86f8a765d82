The top at the 5.38 mm2 goal
============================

Run 15 counted what crosses the top's strip at the goal's outline and chose
per-channel slices with a band of Metal5 over every partition. This run builds
them, closes both levels on the 5,196.00 x 1,035.72 um outline (5,381,601 um2,
under the 5,400,000 um2 limit) and signs them off. Every figure below was
measured at ``07ff7b5`` unless it names another commit; the final layouts
rebuild byte for byte from that commit with ``make signoff-build`` (the top's
DEF was the same at 4 and at 8 threads).

.. image:: images/17_tinamou_nvc_final.png

.. image:: images/17_nvc_channel_final.png


What changed
------------

================  ===========================================================
Commit            Change
================  ===========================================================
``191626b``       RTL: the solver arbiter split into a slice per channel
                  (``solver_slice``) and a shared grant; the testbench's
                  figures are cycle for cycle those of run 16 (round trip 40
                  and 136 clocks, restore buffer 830 bytes, 100.5 MB/s
                  restore at 6 roots). ``signoff --only
                  bench,coverage,mutants`` on the top passed: mutants 90% (27
                  of 30), control 85% (17 of 20).
``78c6553``       Synthesis keeps each slice's cells under its own name.
``5dc6829``,      Each slice and its partition's boundary registers are
``123327c``       fenced beside that partition's north pins and clear of the
                  solver's fence, in two sizing passes.
``b27219d``       The top's floorplan on the goal's outline: partitions
                  109.44 um from the west edge, TopMetal1 straps from
                  128.96 um, four rows south of the partitions, the stream
                  pins kept off the maps, and the partition's 150 um Metal5
                  band on by default.
``5df3f6f``       The closing ECO cuts a wire that still breaks the slew limit
                  half way along with a buffer.
``85826ab``       The partition keeps its leaf clock drivers over the SRAM
                  strip in the band, with a Metal5 corridor for their trunks.
``0710df0``       The top's bound on asynchronous inputs no longer ends at
                  antenna diodes.
``74d91e5``       The top's clock is balanced on the global routes and in the
                  ECO, and the band south of the partitions is blocked during
                  global placement.
``07ff7b5``       ``make check-merged-coupling``.
================  ===========================================================


Candidates taken and left
-------------------------

===================================  ========  ==============================================
Candidate of the redesign            Decision  Why
===================================  ========  ==============================================
per-channel slices beside each       taken     the arbiter's own nets were 615 of the 1,325
partition's pins                               across the worst edge (run 15); with the band
                                               they predict at most 84% of the tracks
storage held once, in the            left      one map SRAM with its allocator takes the
partitions                                     partition over its 880,000 um2 goal at 52%
                                               start utilization and 684.18 um height (run 15)
a Metal5 band over the partitions    taken     without it global routing stays 289 edges
                                               short at 5.38 mm2 (this run); the partition
                                               keeps its pass with it
the maps' places                     kept      each map group already stands in its own
                                               quarter (run 15); the stream pins are kept off
                                               map group 2 (``b27219d``)
folding the solver                   left      the round trip would grow from 37 to 61
                                               clocks, over the 44 that the specification
                                               fixes (design review, P1)
===================================  ========  ==============================================


Floorplan at the goal
---------------------

Each floorplan was judged at global routing after the clock tree, with
``make crossing-table`` on the tree's database, before any detailed route.
Overflow is in tracks over the router's adjusted capacity; layout 18, which
routes cleanly at 6.27 mm2, reads 1,378 there.

=========================================================  ========  ===========
Floorplan at 5.38 mm2, slices and band in place            Overflow  Setup (ns)
=========================================================  ========  ===========
band south of the partitions 30.24 um (eight rows)         16,827    n/a
7.56 um                                                    3,187     -0.486
11.34 um                                                   4,688     -0.726
15.12 um                                                   5,594     +0.004
15.12 um, stream pins kept off the maps                    10,623    +0.208
15.12 um, pins kept off, place density 25% higher          8,235     n/a
partition band left out (150 um Metal5 open to it)         20,942    n/a
=========================================================  ========  ===========

At eight rows the placer spread 4,408 of the strip's cells into the band
south of the partitions, whose nets then ran round the partitions. With the
stream pins over map group 2's SRAMs, detailed routing did not converge (11
to 90 violations at x = 3,159 to 3,282 um after 30 minutes), so the pins are
kept off the maps although global routing reads more overflow without that
clamp. Without the partition's band, 289 gcell edges stayed short of tracks,
which the router's report calls unlikely to close, and the run was stopped at
global routing. With the band it routed in 134 s with no violation.

The final top, with the south band blocked during placement as below, reads
5,631 tracks over the adjusted capacity on 4,528 edges after the ECO's
global route, all of them with free tracks, and detailed routing ends with no
violation. ``make strip-crossings`` counts 752, 1,049 and 844 nets across
the strip's quarter lines (868, 1,083 and 494 on layout 18 at 6.27 mm2).

``make crossing-table`` on the final top's database after the clock tree
(global routing in 21 s) measures what run 15 predicted. Tracks for nets are
those that the crossing nets take; capacity is the router's.

=========================  =====  ==============  ========  ========  ===============
Edge                       Nets   Tracks for      Capacity  Share     Run 15, before
                                  nets                                the redesign
=========================  =====  ==============  ========  ========  ===============
quarter line W/4           730    852             1,572     54%       n/a
quarter line W/2           1,033  1,151           1,572     73%       n/a
quarter line 3W/4          843    940             1,572     60%       n/a
worst box, west edge       736    735             996       74%       n/a
worst box, east edge       764    727             996       73%       1,325 nets,
                                                                      165% of tracks
=========================  =====  ==============  ========  ========  ===============

Run 15 predicted at most 82% to 84% at every edge with the slices and the
band together; the measured worst is 74%, within the 85% that the plan asked
for. The worst box is 28.8 um wide at x = 3,045.6 um, against channel 2's
maps, where the box's edges read 16 and 40 tracks over.


The partition with the band
---------------------------

The partition leaves its Metal5 above y = 534.18 um to the top. Its first
build with the band moved the clock tree below it: setup +0.200 ns and hold
+0.085 ns, but its whole sign-off run failed the clock slew at the typical
corner, 216.78 ps against 150 ps at 185 of its 2,411 clock pins, because the
leaf drivers of the flops over the SRAM strip had moved 550 to 750 um away
from them. ``85826ab`` keeps those 53 leaf drivers in the band above the
strip's halo. Without a way down, three of 198 trunks then ran 2 to 10 um
on Metal3, so the band starts 24 um higher (y = 558.30 um) over the strip
and 160 um east of its halo, and the partition's view carries both
rectangles as its Metal5 obstruction. A fence for the strip's registers
instead did not place (162% utilization in the fence) and was left.

The final partition has 18,027 cells (2,411 flops), setup +0.504 ns, hold
+0.165 ns at slow and +0.080 ns at fast, no slew, capacitance or fanout
miss, 207 trunks on Metal4 and Metal5 at double width, and no detailed route
violation.


The top's clock
---------------

With the slices and the band, the top routed, but its flat skew across both
levels read 0.818 ns at slow against the 0.6 ns limit. The tree builder,
which does not balance its branches here (``CTS_ARGS`` in the top's
configuration; with its own balancing, the ``clk`` tree waited 1.8 ns for
``axil_clk`` in an earlier run), had held its estimates to 3.65 to 3.81 ns; on the global routes they read 3.77 to
4.52 ns. Its trunk along the strip's south edge is a chain of some 20
buffers, whose 300 um hops took 450 to 636 um detours round the slice
regions and maps, so that the flops west of x = 1,950 um came about 0.45 ns
before the rest.

``flow/clock_balance.tcl`` times the tree on the global routes after the
slew guard, finds every subtree whose latest sink comes more than 0.1 ns
early, and delays it at its root by a row of buffers on the trunk rule, in
two passes; the ECO does it once more on the extracted routes. A partition's
clock pin counts as a sink through the insertion delay of its slow view.

==============================================  =========  ==========  ===========
Balance                                         Tree skew  Flat skew   Top setup
                                                (ns)       slow (ns)   (ns)
==============================================  =========  ==========  ===========
none                                            0.859 (1)  0.818       +0.006
on the global routes, latest sink as target     0.410 (1)  0.717       +0.001
and in the ECO, latest sink as target           0.500      n/a         -0.564
and in the ECO, 99% of sinks as target          0.591      0.503       -0.082 (2)
that, with the south band blocked (final)       0.345      0.492       +0.155
==============================================  =========  ==========  ===========

(1) on the global routes. (2) at an antenna diode, see below.

With the latest sink as the target, the tree's mean latency rose by 0.8 ns
to 5.02 ns. The port budgets count from the mean arrival, so the inputs'
budget paths failed by up to 0.564 ns (``axil_rst_n`` to
``u_channel3/rst_clear_n`` under its 7.5 ns bound). The target is now the
arrival that 99% of the sinks reach.

The last late sinks were 133 registers and 2,294 other cells of the strip
that placement had spread into the four rows south of the partitions. Their
branch ran some 2.4 mm along those rows with buffers that legalization had
moved hundreds of microns apart (x = 1,094, 623, 420, 640 and 1,172 um in
turn), and the balance on the global routes had delayed it while after
detailed routing it was the latest of the tree, 0.23 ns after 99% of the
sinks. Two attempts to speed such subtrees up, by taking out earlier
balance buffers and upsizing their buffers, made it worse (tree skew 0.802
and 0.675 ns, setup -0.268 and -0.087 ns, with 99% and 95% as targets) and
were left out. Blocking the band during global placement
(``flow/south_band_place.tcl``) keeps those cells in the strip: global
routing's overflow fell from 6,451 to 5,631 tracks, the tree's skew on the
global routes from 1.187 to 0.703 ns before the balance and from 0.778 to
0.412 ns after it (48 buffers instead of 82), and the mean latency from
4.560 to 4.266 ns.

The diode endpoint
~~~~~~~~~~~~~~~~~~

On the layout before the south band was blocked, the top's only setup miss
was -0.082 ns at ``antenna_u_channel3_rst_clear_n/A``, an antenna diode that
the ECO puts beside each partition input pin. A diode has one pin and no
output or check; it ended a path of the 7.5 ns bound on asynchronous inputs
only because that bound names no endpoint, while the partition pin beside it
met the bound by 0.603 ns. The top's constraints now take the diodes in the
asynchronous inputs' fanout out of the bound (``0710df0``), and sign-off's
``sdc``, ``constrained`` and ``exceptions`` checks passed on that layout
(104 excepted endpoints). On it, ``--only slack`` read +0.091 ns setup. The
flow's own timer warns that no path can end at those pins and yet takes
them out of the bound; sign-off's whole runs count 107 excepted
endpoints and pass its exceptions check on the final layout.

The long wire
~~~~~~~~~~~~~

On an earlier build at this outline, the ECO left one slew of 0.81 ns
(``_50433_/B1``, a 2.3 mm wire round partition 1) that its repairs did not
mend. ``5df3f6f`` cuts such a wire half way along its route with a buffer;
setup then read +0.006 ns and hold +0.083 ns with no limit miss, and
sign-off's slack and electrical checks passed on that build.


Coupling over the partitions
----------------------------

Neither level's extraction sees the other's wires, and the top's wires now
run over the partitions' Metal4 and Metal5 in the band. ``make
check-merged-coupling`` extracts the top again with the partitions' Metal4
and Metal5 wires added as grounded shapes, and each partition with the top's
Metal5 and TopMetal1 wires over it, and runs flat timing on those
extractions.

======================  ============  =======================================
Level                   Nets gaining  Largest gain
======================  ============  =======================================
top                     428           24.91 fF (75.25 to 100.16 fF), 33.1%
u_channel0              2,467         2.70 fF, at most 6.4% of a net
u_channel1              3,098         1.82 fF, at most 7.7%
u_channel2              3,794         1.55 fF, at most 11.6%
u_channel3              2,179         1.03 fF, at most 5.7%
======================  ============  =======================================

==========================  ===========  ===========
Flat timing                 Own          Merged
                            extraction   extraction
==========================  ===========  ===========
setup at slow               +0.155 ns    +0.150 ns
hold at slow                +0.165 ns    +0.165 ns
hold at fast                +0.099 ns    +0.099 ns
skew at slow                0.492 ns     0.492 ns
skew at fast                0.257 ns     0.258 ns
==========================  ===========  ===========

The coupling costs 5 ps of setup and 1 ps of skew. Grounding the other
level's wires counts their capacitance fully and no Miller effect, so this
is a bound on the extra load, not on crosstalk delay; both levels keep more
margin than it (setup +0.150 ns flat, +0.504 ns in the partition).


The whole runs
--------------

Both runs ran at ``7355806``, the partition's first, as ``make signoff`` has
them, so that the top's LVS and levels checks find the partition's own
judgement of its GDS in the same build. Later commits up to the end of the
top's run changed scripts that the runs do not read, records and documents.
An earlier start of the top's run was stopped after two minutes, because
``signoff/pending`` still listed the die area, which now passes; the
partition's run was then made again on the commit that empties the list.

``signoff run signoff/nvc_channel.toml --record`` took 13 min 10 s:

::

    PASS  slack        63 of 63 items passed, 61 s
    PASS  lvs          10 of 10 items passed, 398 s
    PASS  ir           2 of 2 items passed, 483 s
    PASS  mutants      2 of 2 items passed, 544 s
    PASS  drc          3 of 3 items passed, 786 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS nvc_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.584 ns (slow), hold +0.095 ns (fast), clock slew
130 ps at typical, IR drop 0.137% (VDD) and 0.144% (VSS), 17.35 mW on the
workload, coverage 97.9% of lines and 97.4% of branches, mutants 86.7% of
all and 95% of control.

``signoff run signoff/tinamou_nvc.toml --record`` (``patience = 8``) started
at 14:07 UTC and took 67 min 30 s. Every DRC deck of the kit ran on the
merged GDS in flat mode, the extra rules on one thread each, four at a time:

=========  ================  ===========  =======
Deck       Started (UTC)     Time         Markers
=========  ================  ===========  =======
extra4     14:18:56          1,545 s      0
extra2     14:18:57          1,021 s      0
extra0     14:19:09          3,348 s      0
extra1     14:19:17          684 s        0
extra3     14:30:45          869 s        0
extra5     14:36:02          611 s        0
wells      14:44:45          313 s        0
front      14:45:18          387 s        0
back       14:46:18          396 s        0
=========  ================  ===========  =======

The slowest deck, extra0, took 3,348 s, against 15,455 s on layout 18 in run
16 on an earlier machine, and far under the eight-fold time-out.

::

    PASS  slack        72 of 72 items passed, 185 s
    PASS  exceptions   3 of 3 items passed, 379 s
    PASS  clocks       24 of 24 items passed, 381 s
    PASS  mutants      2 of 2 items passed, 1090 s
    PASS  lvs          11 of 11 items passed, 1121 s
            note: black boxes, not checked inside: nvc_channel (passed in .../signoff/nvc_channel/report.json)
    PASS  drc          3 of 3 items passed, 4047 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS tinamou_nvc: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures: setup +0.203 ns (slow), hold +0.076 ns (fast), die area
5,381,601 um2, 36,106 cells synthesized and 53,180 placed, 38.1 mW of its
own and 107.5 mW with the partitions on the workload, IR drop 0.087% (VDD)
and 0.095% (VSS), coverage 97.4% of lines and 95.2% of branches, mutants
90% of all (27 of 30) and 85% of control (17 of 20), 107 endpoints excepted
by 9 exceptions.


The project's own checks
------------------------

==============================  ==========================================
Check                           Result on the final layouts
==============================  ==========================================
``make check-flat-timing``      pass: setup +0.155 ns, hold +0.165 ns at
                                slow and +0.099 ns at fast, skew 0.492 ns
                                at slow and 0.257 ns at fast
``make check-merged-coupling``  pass, as above
``make check-clock-trunks``     pass: 207 trunks (25.9 mm) in the
                                partition, 405 (58.5 mm) at the top, none
                                off Metal4/Metal5 or under double width
``make scan-shift``             pass: 24 chains of the top (602 to 687
                                flops) and 4 of each partition
``make four-state``             pass: no control output unknown after reset
floorplan checks                pass at both levels (partition utilization
                                55.2%, channels 20.00 um)
``make strip-crossings``        pass: 752, 1,049 and 844 nets
``make cell-classes``           pass once the balance's 102 buffers were
                                counted as clock tree (``aa728fe``)
``make check-handoff``          pass: no model optimistic, at most 97.1 ps
                                pessimistic (bound 100 ps), at the top's
                                ``scan_out[14]`` in capture mode, slow
``make check-views``            pass
``make check-ir-drop``          pass: 0.225% (VDD) and 0.239% (VSS) added,
                                against 3%
``make check-supply-em``        pass: worst 0.945 of the carried limit
                                (partition, a Metal1 rail at (955.21,
                                483.84) um; 0.494 in run 16) and 0.667
                                (top)
``make check-bad-inputs``       pass: every check failed on its bad input,
                                the merged coupling check's two among them
==============================  ==========================================


Open
----

- ``axil_clk`` is matched to ``clk`` at the register file on placement
  estimates after the tree (within 0.009 ns there). On the routed layout
  ``clk`` reaches the register file's flip-flops at 4.29 to 4.33 ns and
  ``axil_clk`` its own at 3.61 to 3.63 ns (slow corner, flow extraction), so
  the match that the clock plan asks for no longer holds after the routes
  and the clock balance. The crossings meet timing with slack of their own
  (setup at least +0.41 ns and hold at least +0.91 ns at the slow corner),
  but the match should be made again after the balance. A match once more
  in the ECO, after its balance, was tried on a scratch build and is not in
  these layouts: it found ``axil_clk`` 0.486 ns ahead, added 5 buffers at
  the end of the matching chain, and after the final extraction left
  ``axil_clk`` 0.10 ns after ``clk`` (4.41 to 4.43 ns against 4.30 to
  4.34 ns), with the top's setup at +0.071 ns. Made on the global routes
  instead, it matched there with 7 buffers and ended 0.245 ns late in the
  ECO, whose repairs cannot take buffers out.
- The runs with the release bars and ``make signoff`` on a clean checkout
  were not made on these layouts.

