Tinamou-NVC reliability
=======================

Tinamou-NVC is graded for 15 years of operation at 125 C junction. The grade
rests on timing closed at the kit's hot slow corner with an end-of-life derate,
on limits to the transition of every net, on a wiring rule for the clock
trunks, on the static IR drop of both levels, on the current in the supply
grid and on the kit's antenna rules. This page says what stands behind each of
them and what is not checked. Figures of the partition come from run 12 and
from run 14, which signed off the same partition layout again with its supply
fed at points on its TopMetal1 straps. Figures of the top come from layout 18
of run 14.


Timing at end of life
---------------------

Setup is closed at ``slow_1p08V_125C``, the kit's slow corner at the grade's
temperature, for the standard cells and the SRAMs alike. Hold is closed at
that corner and at ``fast_1p32V_m40C`` (the SRAMs' fast views are at -55 C).
Both levels are closed in every mode.

The derates and transition limits stand in ``constraints/kit_limits.tcl``,
which every mode's constraints of both levels source last, so the flow, the
partition's views and sign-off all time with them. The 8% end-of-life derate
is multiplied into the late cell derate.

==============  =====================  ===========
Delay           Late                   Early
==============  =====================  ===========
cells           1.05 x 1.08 = 1.134    0.95
nets            1.05                   0.95
==============  =====================  ===========

These factors can only tighten the timing. A late derate above 1 lengthens
every late arrival, which is the data path and launching clock of a setup
check and the capturing clock of a hold check. An early derate below 1 shortens
every early arrival, which is the capturing clock of a setup check and the data
path and launching clock of a hold check. Each factor therefore moves its check
towards failure, and the removal of clock reconvergence pessimism only gives
back the difference that the derates make on the clock path that launch and
capture share. Slowing the capturing clock by the aging derate also covers a
hold check whose clock ages more than its data.

=============================  ===================  =====================
Worst slack                    ``nvc_channel``      ``tinamou_nvc``
=============================  ===================  =====================
setup and recovery, slow       +0.288 ns (run 14)   +0.139 ns (run 14)
hold, slow and fast            +0.092 ns (run 14)   +0.043 ns (run 14)
=============================  ===================  =====================

The 8% figure is the specification's own. The kit on this machine has no aged
timing views and no transistor degradation data, so the figure is an assumption
and is not derived from the kit. The kit's slow views are all at 125 C (at
1.08 V and 1.35 V), so a path that is slower cold than hot is not looked for.


Transitions
-----------

Data nets are held to 0.8 ns of transition and clock nets to 0.4 ns. The same
file reads the kit's own limit from the installed slow Liberty and takes the
smaller of the two, so these limits can never relax the kit's.

===========================================  =========================================
Kit limit                                    Value
===========================================  =========================================
standard cells, every pin and every corner   2.5074 ns, the largest slew in the
                                             cells' delay tables
SRAM inputs and clocks                       0.5952 ns slow, 0.476 ns typical,
                                             0.38 ns fast
SRAM default and test pins                   1.0 ns
===========================================  =========================================

The project's limits are therefore 3.1 times (data) and 6.3 times (clock)
tighter than the cells' own, and the SRAM pins keep their tighter limits.
Sign-off applies the smaller of the kit's limit and the constraints' limit on
every pin, at every corner and in every mode.

================================  ==================  ===================
Figure                            ``nvc_channel``     ``tinamou_nvc``
================================  ==================  ===================
pins over their limit             0 (run 14)          0 (run 14)
worst data transition, slow       0.640 ns (run 14)   0.721 ns (run 14)
worst clock-pin slew, typical     97 ps (run 14)      105 ps (run 14)
================================  ==================  ===================


Clock trunks
------------

Every clock net that drives clock buffers runs on Metal4 and Metal5 at double
width and double spacing. These nets switch every cycle and carry the largest
loads of the block, so the double width halves their current density and the
double spacing cuts their coupling. ``make check-clock-trunks`` reads the
routed database of each level, walks each clock from its pin through buffers,
inverters and clock gates, and counts a net as a trunk when it drives a buffer
or an inverter. It fails on any trunk wire off Metal4 and Metal5 or under
double width. Pin access is exempt, and so are the router's patches that
full-width wire of the same net covers.

=========================  ========  ===========  =========================
Layout                     Trunks    Length       Off the rule
=========================  ========  ===========  =========================
partition, run 07          172       21.4 mm      none
top, run 07                289       57.4 mm      none
partition, run 12          187       23.9 mm      none (0.8 mm pin access)
top, run 14                326       62.0 mm      none (1.7 mm pin access)
=========================  ========  ===========  =========================

The run records "Second full pass of both levels" and "Closure on correlated
parasitics" give the earlier runs. The figures of run 12 and run 14 are those
of the check on the final databases.


Static IR drop
--------------

The static drop is at most 3% per rail, 1.5% in the partitions and 1.5% at the
top, and the two levels add. Together they use less than 5% of that limit on
either rail (run 14). "Tinamou-NVC integration notes", section Power, gives
each level's figure, says where sign-off feeds the grid and bounds what a chip
grid at other heights changes. A dynamic drop is not analysed.


Supply electromigration
-----------------------

``make check-supply-em`` (``scripts/supply_em.py``) checks every resistor of
the supply grid of a sign-off run against the technology LEF's limit for its
layer. By default it reads each level's last whole run. Sign-off's IR analysis
writes each rail's currents as resistors between two nodes, in amperes,
without widths. The check finds the drawn shape of each wire resistor in the
level's DEF and takes its width across the current, and it finds the via of
each via resistor and counts its cuts. Resistors of one via are added
together. A wire found on no drawn shape is checked at the layer's minimum
width, and a via found nowhere as one cut. Nearly all of these are connections
inside the cells' Metal1 supply pins and the SRAMs' Metal4 pins, so the
fallback can only understate their limit. The check fails on an unreadable
line, a missing file or net, or any resistor over its limit.

The technology LEF gives one average limit for each layer. The kit's process
specification gives the same figures as the current that reaches 0.01%
failures in 11 years at 105 C, and gives the cut layers' figures in mA per
via, which is how the check reads them.

==================  ===============
Layer               Limit
==================  ===============
Metal1              1 mA/um
Metal2 to Metal5    2 mA/um
TopMetal1           15 mA/um
TopMetal2           16 mA/um
Via1 to Via4        0.4 mA per cut
TopVia1             1.4 mA per cut
TopVia2             10 mA per cut
==================  ===============

The currents are the averages of the testbench's sustained workload at the
typical corner, which keeps every channel busy. The analysis feeds each
TopMetal1 strap at the points where the kit's stock TopMetal2 grid crosses it,
75.6 um apart, so the straps carry current between those points. The check also
bounds what a strap carries between two of the chip's feeds 75.6 um apart,
wherever they lie, by the largest current that the strap draws within any
75.6 um of its length.

=====================================  =====================  =====================
Worst ratio to the limit               ``nvc_channel``        ``tinamou_nvc``
                                       (run 14)               (run 14)
=====================================  =====================  =====================
Metal1 rails                           0.084                  0.107
Metal1 cell pin connections            0.170                  0.265
Via1, Via2, Via3                       0.020                  0.025
Metal4 (SRAM pins)                     0.004                  0.003
Via4                                   0.020                  0.025
Metal5                                 0.0002                 0.0003
TopVia1                                0.014                  0.018
TopMetal1, from the feed points        0.005                  0.010
TopMetal1, between feeds               0.008                  0.007
=====================================  =====================  =====================

Every layer passes on both rails, and the worst ratio is 0.27 at the 105 C,
11-year limits. The kit gives no activation energy or current exponent, so
these limits cannot be carried to 125 C and 15 years from the kit's data. The
worst supply resistor leaves a factor of 3.8 for that step, and the rails
themselves a factor of 9.


Antenna
-------

Sign-off checks every net against the technology LEF's antenna ratios, the
kit's rule against gate oxide damage during manufacture. Both levels pass with
no net over (run 14).


Not checked
-----------

=====================================  ============================================================
Mechanism                              Why it is not checked
=====================================  ============================================================
electromigration of signal and         the kit gives only average limits, which do not apply to
clock wires                            current that changes direction, and no RMS or peak limit.
                                       Sign-off does not judge current density. The clock
                                       trunks' double width is the only measure taken
electromigration at 125 C and          the kit's limits hold for 11 years at 105 C and the kit
15 years                               gives no model to carry them to the grade
contacts and wires inside cells and    the cells' and SRAMs' own layouts are the kit's, and the
SRAMs                                  supply currents stop at their pins
hot carriers and bias temperature      the kit on this machine has no degradation data or aged
instability                            views. The 8% derate is the only allowance
gate oxide breakdown                   no data in the kit. The block runs at the kit's 1.2 V
                                       core voltage, and its fast corner is 1.32 V
dynamic IR drop                        only the static drop is analysed
slow paths at low temperature          the kit has no slow corner below 125 C
=====================================  ============================================================
