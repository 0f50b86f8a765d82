First full pass of the top
==========================

The top was taken to GDS on the partition's views from run 03, with its own
scan chains, clock trees for ``clk`` and ``axil_clk``, routing up to TopMetal1,
antenna diodes and fill, with the scripts of commit ``db540f9``. The layout was made just before
the last change in that commit, which keeps the hold check of asynchronous
inputs in the flow's constraints. It is a first pass, kept to
show what is left, and nothing in it is signed off.

==========  ===========  ===========  ==============  ==============  ======  ===========  ==========
Stage       Setup WNS    Setup TNS    Hold WNS slow   Hold WNS fast   Slew    Cells        Cell area
==========  ===========  ===========  ==============  ==============  ======  ===========  ==========
placed      +0.832 ns    0            +0.009 ns       -0.015 ns       77      43,065       691,604
clock tree  +0.273 ns    0            +0.181 ns       +0.076 ns       73      45,089       715,416
routed      -0.631 ns    -18.124 ns   -0.351 ns       -0.152 ns       20      46,845       732,889
final       +0.012 ns    0            +0.252 ns       +0.069 ns       0       48,194       747,297
==========  ===========  ===========  ==============  ==============  ======  ===========  ==========

These are the flow's own figures with its constraints. Hold leaves out the paths
from ``scan_en`` and ``test_mode``. A first run of the same flow read -37.6 ns
of hold on them, because the flow's constraints gave ``scan_en`` a multicycle
path whose hold shift counted in ``clk`` periods also on the register file's
``axil_clk`` registers. The constraints now name each capture clock and count
in its periods, and the routed database then read +0.39 ns of hold and
+31.7 ns of setup from ``scan_en``. The closing ECO stage upsized four clock
buffers over the slew limit, buffered 50 input ports again and repaired the
slew left after routing, which took setup from -0.631 ns to +0.012 ns.

The sign-off command was run with ``--only slack,electrical`` on this database.
It times the extracted layout, and it does not pass yet:

======================  ==============================================================
Check                   Result
======================  ==============================================================
setup                   -0.129 ns on 10 endpoints, from ``u_map6.rdata`` into
                        ``u_allocator6``
hold                    +0.042 ns
electrical              7 pins over the 0.8 ns transition limit at the slow corner
                        (worst 1.035 ns) and 1 at the typical corner
======================  ==============================================================

The partition's own run of the same checks passes setup (+0.289 ns) and
electrical, and misses hold by 16 ps in the shift and capture modes at the fast
corner, from ``nand_rb_n[0]`` into its synchronizer's first stage. The flow's
constraints drop the hold check of asynchronous inputs, so the flow never
repaired it. They now keep it.

Floorplan
---------

The die grew from 5,103.36 x 1,020.60 um (run 02) to 5,991.36 x 1,198.26 um,
still 5:1, because global routing overflowed in the north strip: about 1,500
nets cross the middle of the strip between the partitions' row and the maps,
and the strip needs about 430 um of height to carry them. The partitions stay
in a row along the south edge on the 1,171.2 um pitch, from x = 292.8 um, which
keeps each NAND channel's pins in its quarter of the die. The top's own cells
fill 22.2% of the core less macros, and the east end of the die holds almost
none of them (picture below), so the outline is wider than the logic needs and
the next pass must move the partitions' row and the strip's logic to use it.
The router left no violation on the final database.

Clocks
------

``clk`` reaches the top's 5,009 registers at 4.117 to 5.069 ns and the
partitions' clock pins and map SRAMs at 2.380 to 4.305 ns; ``axil_clk`` reaches
its 239 registers at 4.371 to 4.427 ns (slow corner, late). The map SRAMs' read
registers are clocked late on purpose, which makes most of that spread. The partitions add
their own 1.8 ns inside, so the flat skew across both levels is well over the
0.6 ns allowed: the tree is not yet balanced at the flip-flops with the
partitions' insertion delay (finding R9). The trunk report finds 584 trunks
in an earlier routing of this floorplan and one failure, 12.2 um of
``axil_clk`` wiring under double width at its west port. The final database
fails two nets: 3.8 um under double width at the ``axil_clk`` port and 4.2 um
off Metal4/Metal5 on ``clknet_40_27_0_clk``.

.. image:: images/04_tinamou_nvc_final.png
   :width: 900

Scan
----

The top's 5,009 ``clk`` flip-flops need more than the seven chains that the
plan gave them, so all eight of the top's chains carry 656 flip-flops: chain 23
holds the 239 ``axil_clk`` flip-flops, a lockup latch (``sg13g2_dllrq_1``) and
417 ``clk`` flip-flops.

Not checked here: a whole sign-off run, DRC and LVS of the merged GDS, flat timing,
the top's TopMetal1 straps into the partitions' pins beyond the flow's supply
check, IR drop and the scan shift simulation.
