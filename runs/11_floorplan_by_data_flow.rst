Floorplan by data flow
======================

The setup misses of runs 09 and 10 ran from the maps at the die's two ends to
the map merge at its centre, and those 32-bit read buses set most of the 1,154
nets that crossed the strip's middle. The RTL therefore moved each channel's
two maps, two allocators, the merge and the host read-back into a map group
(``map_group``), and the vault now broadcasts only the engine's word, bit and
strobes (commit ``d59d8e7``). Each partition also takes the top's power-up
clear on ``rst_clear_n``. The partition was made wider and shallower
(1,229.28 x 684.18 um, 841,049 um2) so that four span a die of about 5.2 mm,
with its signal pins 100 um east of the SRAM strip's halo so that two maps fit
over its west part.

The top was then placed and globally routed in the 5:1 outline of the locked
limit, 5,196.00 x 1,035.72 um (5.38 mm2), whose strip is 313.74 um tall. Every
floorplan overflowed:

===  =======================================================  ===================================
Try  Floorplan                                                Global routing
===  =======================================================  ===================================
1    maps at the quarters' outer ends, solver fence centred   107,875 tracks over, 27.8% of the
                                                              die above 100%
2    as 1, with each partition's own logic fenced over it     did not place (a fence at 115%)
3    maps over each partition's west part, fences sized to    166,957 tracks over
     their cells, solver at 65%
4    as 1, with the sized fences of 3 and the solver at 65%   122,475 tracks over
5    as 1, solver fenced from channel 1's maps at 55%, the    95,350 tracks over
     stream pins beside it
===  =======================================================  ===================================

The cause is the top's area, not where its units stand. Its 627,000 um2 of
cells before repair take 49% of the core outside the macros (16% in the
6 mm die of run 10), and the strip has only Metal3 and Metal5 for east-west
wires. At that density the placer spreads every unit along the strip: the
gatherer's flops ranged over 5 mm, the placed half-perimeter wire length rose
from 4.10 m (run 10) to 6.10 m, and up to 1,460 nets crossed one vertical line
where a 313 um strip has about 1,100 tracks. Fences only moved the overflow.

Larger 5:1 outlines were then tried with the floorplan of try 5:

=============================  ==========  ===================================================
Die (um)                       Area (mm2)  Result
=============================  ==========  ===================================================
5,400.00 x 1,077.30            5.82        global routing 37,025 tracks over, 2,421 edges
                                           with none free
5,600.16 x 1,118.88            6.27        routed with no violation, 2,068 tracks over on
                                           1.1% of the die; the closing ECO did not close
                                           (below)
5,800.32 x 1,160.46            6.73        routed and closed (run 12)
5,991.36 x 1,198.26 (run 10)   7.18        routed and closed
=============================  ==========  ===================================================

On the 6.27 mm2 die the routed top had 116 to 644 slew violations against the
ECO's guard, and every ECO that repaired them rerouted 1,800 to 5,500 nets
through the strip. Their detours broke more than they mended: setup fell from
-0.08 ns to -0.74 to -0.89 ns, and in two runs detailed routing stopped with
2,281 and 25,432 violations because the count no longer fell. The die is
therefore 5,800.32 x 1,160.46 um, 25% over the locked limit of 5,400,000 um2,
which stays open. Try 5's placement of the solver mattered on its own: with
the fence centred and the stream pins over it, the 6.27 mm2 outline left
15,119 tracks over, because the stream's wires crossed the solver to reach the
striper and gatherer.

Nets crossing the strip's quarter lines, counted on the routed wires by
``make strip-crossings``:

=========  ===========================  ===========================
Line       Run 10 (5,991.36 um die)     Run 12 (5,800.32 um die)
=========  ===========================  ===========================
W/4        721                          859
W/2        1,154                        1,106
3W/4       465                          468
=========  ===========================  ===========================

The map groups took the 32-bit read data off the strip, but the count hardly
fell: the middle line now cuts the solver's fence, which starts at channel 1's
maps, and the first quarter line the band of channel 1's maps.

.. image:: images/11_tinamou_nvc_placed_5196.png

The picture shows try 1 after placement in the 5.38 mm2 outline.

Not tried: moving the gatherer's lane buffers or the arbiter's holding
registers into SRAMs or into the partitions, which would cut the top's area
but changes the architecture's memory count.
