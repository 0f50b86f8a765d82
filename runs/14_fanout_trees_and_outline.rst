Fanout trees, fences and the 6.27 mm2 outline
=============================================

Layout 15 (run 13) failed the project's flat timing on one endpoint, at
-0.013 ns, a recovery check of ``u_vault.restore_abort`` from the core reset
synchronizer ``u_core_reset.stage2``. The path took 6.3 ns through 45 cells.
The repairs had buffered the reset's 2,310 sinks into a tree 41 levels deep,
and the path ran from x = 2,298 um west to 1,810 um and back, then through
clumps of up to 20 buffers within 20 um of each other at x = 2,270 um and
x = 3,040 um, the two edges of the solver's fence (x = 2,293 to 3,034 um),
with one 770 um wire between them.

Two causes, both in the flow:

- The repairs build a high-fanout net's tree as they find slew and timing
  misses, which for the reset and for ``scan_en`` (5,497 sinks, 33 levels)
  gave deep chains. ``flow/fanout_tree.tcl`` now removes the buffers of every
  net of 1,000 sinks or more after global placement and builds a tree of its
  own: the sinks are split by recursive bisection into groups of at most 8
  (the library's fanout limit), with a buffer at each group's centroid,
  outside macros and fences. The reset gets 4 levels (365 buffers for 408),
  ``scan_en`` 5 (878 for 955).
- Cells that a repair adds belong to no fence, and the legalizer moves such
  cells out of every fence, so the repeaters of wires across the solver
  piled up at its edges. The same held for the clock tree: its trunk to the
  solver ran 800 um back and forth between the fence's edges, and the
  solver's flops were the latest of both levels. Repair cells now join the
  fence they stand in before each legalization of placement, and all
  fences are dropped once placement is legal, ahead of the clock tree
  (``flow/pre_cts.tcl``). The fence of the solver's clock buffers (run 13)
  is no longer needed and was removed.

On the same 6.73 mm2 die (layout 16), flat timing then passes with
+0.335 ns of setup and 0.470 ns of skew. With these fixes the 6.27 mm2
outline, whose closing ECO did not close in run 11, routes and closes
(layout 17). On layout 17 the clock trunk check failed on one net: the 23
buffers that delay ``axil_clk`` at its port stood in one heap, and one of
their links jogged 6.1 um on Metal2 and Metal3 past the port's own Metal5
wire. Layout 18 (``0ddd21d``) lays the chain out in one row east of the port,
newest buffer first, so that no link crosses another. The check had also
counted two router patches on Metal5 that full-width wire of the same net
covers as narrow wire; it now skips such shapes, and it still fails on its
bad input. Layout 18 is the final top.

===================================  ===========  ===========  ===========
Figure                               Layout 15    Layout 16    Layout 18
===================================  ===========  ===========  ===========
die (mm2)                            6.73         6.73         6.27
flow setup, slow (ns)                n/a          +0.080       +0.115
flow hold, fast (ns)                 n/a          +0.057       +0.048
flat setup, slow (ns)                -0.013       +0.335       +0.135
flat hold, slow (ns)                 +0.258       +0.194       +0.239
flat hold, fast (ns)                 n/a          +0.057       +0.048
flat skew, slow (ns)                 0.520        0.470        0.432
flat skew, fast (ns)                 0.268        0.214        0.176
worst flat setup path                core reset   stream port  scan input
levels of the core reset's tree      41           25           26
placed cells of the top              49,805       48,206       49,593
nets across W/4, W/2, 3W/4           816, 1,187,  806, 1,014,  868, 1,083,
                                     490          486          494
clock trunks failing                 0            n/a          0
===================================  ===========  ===========  ===========

The tree depths count every buffer from the synchronizer to the sink, the
repeaters that later repairs add on the long branches included; the tree
built after placement has 4 levels. Layout 18's insertion delays at the slow
corner are 3.67 to 3.95 ns at the top's flops and 3.52 to 3.95 ns at the
partitions' flops; the latest flop is in partition 2, no longer in the
solver. Layout 17 read +0.328 ns of flat setup and 0.426 ns of skew; the
chain's new place and the reroutes that followed cost layout 18 setup on a
scan input path, which keeps +0.135 ns.


Outline
-------

The outline goal of 5.40 mm2 was tried again with the new flow, with the
floorplan of run 11's try 5 scaled to each die:

=============================  ==========  ==================================================
Die (um)                       Area (mm2)  Result
=============================  ==========  ==================================================
5,196.00 x 1,035.72            5.38        global routing 57,830 tracks over (95,350 in
                                           run 11); 2,214 nets must cross x = 3,060 to
                                           3,794 um where the router counts 1,530 tracks
5,400.00 x 1,077.30            5.82        global routing 28,887 tracks over (37,025 in
                                           run 11); 2,144 nets against 1,859 tracks at
                                           x = 3,211 to 3,931 um
5,600.16 x 1,118.88            6.27        routed with no violation and closed (layouts 17
                                           and 18)
=============================  ==========  ==================================================

Each try ran the scripts of ``f73d00b`` in a build folder of its own, with
the outline given on make's command line, for example for 5.82 mm2:

::

    make eco-top BUILD=... DIE_AREA="0 0 5400.00 1077.30" CORE_AREA="7.68 3.78 5392.32 1073.52" \
      PARTITION_ORIGIN_X=211.68 PDN_STRAP_ORIGIN=231.20

and for 5.38 mm2 ``DIE_AREA="0 0 5196.00 1035.72"``, ``CORE_AREA="7.68 3.78
5188.32 1031.94"``, ``PARTITION_ORIGIN_X=109.44`` and ``PDN_STRAP_ORIGIN=128.96``.
Both stopped in global routing:

::

    [WARNING GRT-1285] 2144 nets must cross the edge of the area from (3211.2, 36.0) to (3931.2, 957.6) um,
      but at these settings the router counts 1859 tracks across it, so the route can't finish.
      Macros there: u_channel2, u_map_group2.u_map0.u_macro, u_map_group2.u_map1.u_macro.
    [ERROR GRT-0116] Global routing finished with congestion.

Both overflows sit east of the solver, under channel 2's maps
(``u_map_group2``), where the wires between the centre and channel 3 and its
maps pass between the maps and partition 2. The die is now 16% over the
limit, from 25%, and the item stays open in signoff/pending.


Cells by origin
---------------

``make cell-classes`` counts the cells of each final layout by the names
that synthesis, the repairs and the project's scripts give them.

======================  ==============  ==============
Class                   nvc_channel     tinamou_nvc
======================  ==============  ==============
synthesized logic       14,055          34,145
timing repair           2,302           8,857
slew and fanout repair  348             2,360
hold buffers            714             1,496
clock tree              497             1,024
fanout trees            0               1,004
port buffers            191             308
antenna diodes          4               397
scan lockup and ties    0               2
placed cells            18,111          49,593
======================  ==============  ==============

Of the top's 8,857 timing repair cells, 8,056 come from the timing-driven
global placement, which buffers long and heavily loaded nets as it places.
A build that kept none of them (``GPL_KEEP_OVERFLOW = 0``, on layout 16)
ended with 49,069 cells instead of 48,206, because the later repairs
buffered the same nets for slew (5,432 slew and fanout repair cells instead of
1,390), and with flat setup of +0.130 ns instead of +0.335 ns, so they stay.
What the old floorplan caused was the reset's and scan enable's deep chains
and the clumps at the fence's edges, both removed. Synthesis gave 35,226 cells, 1,797 of them buffers that the
flow removes before placement; 34,145 cells of the final layout carry
synthesis's names.


Supply feed and pins
--------------------

Sign-off's IR analysis had fed each level over the whole length of its
TopMetal1 supply pins. It now feeds them where the chip's TopMetal2 straps
cross them, taken as the kit's stock grid (horizontal, 75.6 um apart, VDD at
13.6 um from the die's south edge and VSS half a pitch above), from feed
points that ``make power-sources`` writes into signoff/ from the final
databases: 144 and 135 points on the partition, 1,107 and 1,092 on the top.
The top's TopMetal1 joins over the partitions are now pins of the top as
well, so that the chip's grid can feed the partitions from above.


Sign-off
--------

The partition's layout is that of run 12. Its whole run (``--record``, at
``bc8430b``, 21 min 18 s) and its release run (``--release``, at ``0ddd21d``,
13 min 5 s) end in SIGNOFF PASS, 29 and 30 checks:

::

    PASS  slack        63 of 63 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 144 points of power.sources; VSS at the 135 points of power.sources
    PASS  drc          3 of 3 items passed, 1273 s
    SIGNOFF PASS nvc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's layout 18 was judged at ``0ddd21d`` by a recorded run of every
check but DRC (20 min 13 s), which wrote its figures to runs/signoff.csv:

::

    PASS  slack        72 of 72 items passed
    PASS  electrical   28 of 28 items passed
    PASS  lvs          11 of 11 items passed, 1114 s
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 1107 points of power.sources; VSS at the 1092 points of power.sources
    SIGNOFF PARTIAL tinamou_nvc (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, faults, record; not run: drc

=================================  ================  ================
Figure                             nvc_channel       tinamou_nvc
=================================  ================  ================
setup, func, slow (ns)             +0.288            +0.139
hold, worst corner (ns)            +0.092 (fast)     +0.043 (fast)
worst data transition, slow (ns)   0.640             0.721
clock slew, typical (ps)           97                105
IR drop VDD / VSS (%)              0.057 / 0.088     0.079 / 0.058
power on the workload (mW)         17.03             105.55 with the
                                                     partitions
mutants all / control (%)          86.7 / 95         86.7 / 85
lines / branches covered (%)       97.9 / 97.4       97.4 / 95.2
=================================  ================  ================

The top's 105.55 mW counts each partition with the 17.03 mW of its own run,
so the top's own cells and SRAMs draw 37.4 mW and the block 105.6 mW.
``make check-ir-drop`` adds both levels' drops from these two runs:
0.136% on VDD and 0.146% on VSS, against 3%. ``make check-supply-em`` finds
every supply segment and via of both levels under the technology LEF's
current limits, the worst a minimum-width Metal1 stub of the top at 0.27 of
its limit.

The top's release run (``--release``, at ``8a18970``, 25 min 42 s) then
judged every check again, DRC by the kit's main rules included, and failed
only on the open outline goal. A first release run at ``0ddd21d`` had also
failed on the pending row for DRC, under which nothing failed, and the row
was removed:

::

    PASS  drc          3 of 3 items passed, 1314 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    FAIL  goals        4 of 5 items passed, 0 s
            fail die_area_um2: 6.2659e+06 (at most 5.4e+06) [open: ...]
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF FAIL tinamou_nvc (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

The kit's extra DRC rules run on layout 18 in a run of their own (``signoff
run ... --only drc``, started at 21:37, with the partition's contents
included). When this was written, five of its six extra decks had ended with
no marker (LU.a after 3,715 s, LU.d after 5,130 s, and the others after
5,318, 6,481 and 3,228 s), and so had the main rules' front-end and well
decks (2,417 s and 955 s) and its back-end deck (2,188 s). The first extra
deck was still running, after 3 h 11 min, when the work was recorded.


Reproduction
------------

``make signoff-build`` on a clean checkout of ``2eb231d``, in a build folder
of its own, rebuilt both levels from the RTL in 8 minutes. The final DEF,
netlist and database of each level are byte for byte those of the layouts
judged here, and the GDS files differ only in the dates that streaming
writes into them.


Not run or not judged
---------------------

The placed stage's picture was not redrawn. The two overflowing outlines
were judged at global routing only. The top's extra DRC rules are not wholly
judged on the final layout (above). The top's recorded run left DRC out, and
no plain whole run of the top, with the extra rules, has ended on layout 18.
