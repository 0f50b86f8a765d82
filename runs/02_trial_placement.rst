Trial placement of both levels
==============================

Both levels were synthesized and placed at full size from commit ``e599475``
(``CHIEN_ROOTS`` = 6) with ``make place-top``, which places the partition,
writes its views and then places the top on them. Timing is at the slow corner
with the placement's wire estimate and ideal clocks, through 5% OCV, the 8% late
aging derate and 0.25 ns of setup uncertainty, from each mode's own constraints.

=============  =======  ==================  =====================  ==========  ==========  ===========
Level          Mode     Setup WNS (ns)      Setup TNS (ns)         Hold WNS    Cells       Cell area
=============  =======  ==================  =====================  ==========  ==========  ===========
nvc_channel    func     +0.902              0                      -0.602      16,846      292,218 um2
nvc_channel    shift    +24.477             0                      -0.602
nvc_channel    capture  +24.477             0                      -0.602
tinamou_nvc    func     +0.511              0                      -0.104      46,207      726,731 um2
tinamou_nvc    shift    +21.729             0                      -0.177
tinamou_nvc    capture  +21.729             0                      -0.104
=============  =======  ==================  =====================  ==========  ==========  ===========

The target of this step, setup no worse than -0.375 ns (5% of the period) at
each level, is met. Hold is not repaired before the clock tree, so its negative
figures are expected here. The top's cells are its own, with the four partitions
as hard macros.

Floorplan
---------

The partition is 1,151.04 x 729.54 um. Its height grew from the plan's 615 um to
hold the first synthesis at 52% after the scan flip-flops were swapped in, and
the floorplan check reads 52.8% (cell area over the core less macros and
halos). The two SRAMs sit against the west edge in R0 and MX with their pins
facing the logic bands. The top is 5,103.36 x 1,020.60 um, a 5:1 outline. It is
wider than the plan's 4,690 um because its own logic synthesized to about 34,000
cells against the 18,000 planned, and its utilization reads 59.8%. The partition
pitch is 1,171.2 um (15 TopMetal1 strap pitches of 78.08 um), because the plan's
1,170 um is not a whole number of 0.48 um tracks.

The solver and the logic that feeds it sit in a fence at the centre of the
north strip, between the two groups of four map SRAMs: 13,626 cells and
176,449 um2 in 1,071.8 x 253.3 um, 65% dense (finding R8). Without the fence the
solver spread over 2.4 mm, and the top's other paths read -0.69 ns on the same
netlist. Global placement ended at an overflow of 0.094.

Before and after
----------------

The first placement of the top (flow scripts at ``7443513``, on RTL that was not
yet committed), before the constraints held ``test_mode`` at its functional
value in the flow, read -1.611 ns and -531 ns TNS, all of it on
paths from ``test_mode`` and ``scan_en`` that had to cross 4.5 mm in 0.8 ns.
Test modes are timed at 50 ns by their own constraint files, so the flow now
holds ``test_mode`` at 0 and gives ``scan_en`` six functional periods.

======================  ================  ================
Top, func, slow corner  First placement   This run
======================  ================  ================
Setup WNS               -1.611 ns         +0.511 ns
Setup TNS               -531.0 ns         0
======================  ================  ================

.. image:: images/02_nvc_channel_placed.png
   :width: 600

.. image:: images/02_tinamou_nvc_placed.png
   :width: 900

Not checked here: global routing and its congestion, hold after the clock tree,
and the scan chains, which are not stitched at this step.
