First full pass of the partition
================================

The partition was taken from synthesis to GDS with the scan chains stitched,
its clock tree built, routed, given antenna diodes and fill, and written as a
LEF and a Liberty view per corner, with the scripts of commit ``db540f9``. The layout was made just before
the last change in that commit, which keeps the hold check of asynchronous
inputs in the flow's constraints. Timing is the flow's
own report at each stage, at the slow corner for setup and at the slow and fast
corners for hold, with the flow's constraints (``constraints/nvc_channel.sdc``).
No sign-off run was made on this layout.

==========  ===========  ===========  ==============  ==============  ======  ===========  ==========
Stage       Setup WNS    Setup TNS    Hold WNS slow   Hold WNS fast   Slew    Cells        Cell area
==========  ===========  ===========  ==============  ==============  ======  ===========  ==========
placed      +0.917 ns    0            -0.516 ns       -0.210 ns       0       16,596       290,779
clock tree  +0.334 ns    0            +0.233 ns       +0.095 ns       0       17,389       299,042
routed      +0.299 ns    0            +0.227 ns       +0.085 ns       0       17,526       299,929
final       +0.291 ns    0            +0.227 ns       +0.086 ns       0       17,526       299,929
==========  ===========  ===========  ==============  ==============  ======  ===========  ==========

The router left no violation, and global routing had no overflow once the
layer adjustments were applied: 29 gcell edges exceed their adjusted capacity,
all with free tracks, and the tightest area (763 um, 72 um), at the mouth of the
east column's south pins, reaches 98% of what detailed routing can fill.

The four scan chains hold 601, 602, 601 and 602 flip-flops, all of ``clk``, and
none ends on a synchronizer's first stage (floorplan check). The tree reaches
2,406 registers with a latency of 1.736 to 1.897 ns at the slow corner (mean
1.821 ns), and the four SRAM clock pins at 0.969 to 1.014 ns. Every clock net
that drives clock buffers is on Metal4 and Metal5 at double width and spacing:
the trunk report finds 190 trunks with no length off those layers and none
under double width.

.. image:: images/03_nvc_channel_final.png
   :width: 600

Not checked here: the sign-off run itself (DRC, LVS, extracted timing at every
corner, power and IR drop), the scan shift simulation and the flat timing across
both levels.
