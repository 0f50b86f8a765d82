Tinamou-NVC reliability
=======================

Tinamou-NVC is graded for 15 years of operation at 125 C junction. The grade
rests on timing closed at the kit's hot slow corner with an end-of-life derate,
on limits to the transition of every net, on a wiring rule for the clock
trunks, on the static IR drop of both levels, on the current in the supply
grid and on the kit's antenna rules. This page says what stands behind each of
them and what is not checked. Figures of both levels come from the layouts of
run 19, on the specification's 5.38 mm2 outline, and from the two levels' whole
sign-off runs on them; where a row names another run, the figure is that run's.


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
setup and recovery, slow       +0.178 ns (run 19)   +0.150 ns (run 19)
hold, slow and fast            +0.095 ns (run 19)   +0.101 ns (run 19)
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
pins over their limit             0 (run 19)          0 (run 19)
worst data transition, slow       0.653 ns (run 19)   0.741 ns (run 19)
worst clock-pin slew, typical     125 ps (run 19)     114 ps (run 19)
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
partition, run 17          207       25.9 mm      none (0.8 mm pin access)
top, run 17                405       58.5 mm      none (1.8 mm pin access)
partition, run 19          216       26.9 mm      none (0.9 mm pin access)
top, run 19                420       56.1 mm      none (1.8 mm pin access)
=========================  ========  ===========  =========================

The run records "Second full pass of both levels" and "Closure on correlated
parasitics" give the earlier runs. The figures of runs 12, 14, 17 and 19 are
those of the check on the final databases.


Static IR drop
--------------

The static drop is at most 3% per rail, 1.5% in the partitions and 1.5% at the
top, and the two levels add. Together they use less than 8% of that limit on
either rail (0.213% on VDD and 0.215% on VSS, run 19). "Tinamou-NVC integration notes", section Power, gives
each level's figure, says where sign-off feeds the grid and bounds what a chip
grid at other heights changes. A dynamic drop is not analysed.


Supply electromigration
-----------------------

``make check-supply-em`` (``scripts/supply_em.py``) checks every resistor of
the supply grid of a sign-off run against the technology LEF's current limit
for its layer, carried to the grade. By default it reads each level's last
whole run. Sign-off's IR analysis writes each rail's currents as resistors
between two nodes, in amperes, without widths. The check finds the drawn
shape of each wire resistor in the level's DEF and takes its width across the
current, and it finds the via of each via resistor and counts its cuts.
Resistors of one via are added together. The check fails on an unreadable
line, a missing file, net or instance, or any resistor over its limit.

The kit's process specification ("SG13G2 Process Specification", section 2.15
and note A.v) gives the LEF's figures as the average current that reaches
0.01% failures in 11 years at 105 C. The cut layers' figures are per via.

==================  ===============
Layer               LEF limit
==================  ===============
Metal1              1 mA/um
Metal2 to Metal5    2 mA/um
TopMetal1           15 mA/um
TopMetal2           16 mA/um
Via1 to Via4        0.4 mA per cut
TopVia1             1.4 mA per cut
TopVia2             10 mA per cut
==================  ===============

For lines narrower than 0.36 um (Metal1) or 0.3 um (Metal2 to Metal5) the same
section allows a fixed current (0.36 mA and 0.6 mA), which is more than the
LEF's density times such a width. The check keeps the LEF's smaller figure.

Carrying the limits to the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Black's equation gives the time to a fixed failure fraction as
A J^-n exp(Ea/kT). Holding that fraction, the limit for 15 years at 125 C is
the kit's limit times

    F = ((11/15) exp((Ea/k) (1/398.15 K - 1/378.15 K)))^(1/n)

The kit gives neither the activation energy Ea nor the current exponent n of
its aluminium, so both are taken from published ranges.

=========  ============  =====================================================
Parameter  Range         Source
=========  ============  =====================================================
Ea         0.7 eV        grain-boundary diffusion in aluminium, article
                         "Electromigration", section "Electromigration
                         reliability of a wire (Black's equation)"
           0.95 eV       measured on Al-0.5%Cu lines, "Electromigration
                         investigations of aluminum alloy interconnects",
                         abstract
n          1             "On the current density dependence of
                         electromigration in thin films", Proceedings of the
                         IEEE, 1970
           2             Black's own value, as the article "Electromigration"
                         gives it in the same section
=========  ============  =====================================================

F falls as Ea rises and as n falls, so the check is judged at Ea = 0.95 eV and
n = 1. No source separates the kit's thin and thick aluminium, and the vias are
taken with the metal that they join, so every layer gets the same factor.

==========================================  ======================  =================
Layer group                                 Judged (0.95 eV, n 1)   Other end (0.7 eV, n 2)
==========================================  ======================  =================
Metal1 to Metal5, Via1 to Via4, TopVia1     0.170                   0.499
TopMetal1, TopMetal2, TopVia2               0.170                   0.499
==========================================  ======================  =================

Resistors in cell pins
~~~~~~~~~~~~~~~~~~~~~~

About one resistor in ten on Metal1 lies on no drawn shape. The analysis
places nodes in the supply pins of the cells, where they overlap the rails,
and links them to the rail and to each other. The check judges such a
resistor at the narrowest pin or drawn shape on its path, read from the cell
LEF (and the SRAM and partition LEFs for their pins). Earlier the check took
these at Metal1's minimum width (0.16 um), which gave 0.266 of the LEF's limit
at the top and would give 1.57 of the carried limit. That figure was an
artifact. The top's worst such resistor carried 42.5 uA between the pins of
two cells on either side of the VDD rail at (1286.0, 725.8), where the two
cells draw less than 1 nA. The rail resistors on both sides of it carry the
same 42.5 uA, so it is the rail's own current that the analysis passes
through its links in the cells' pins.

The check therefore judges a resistor in cell pins in two ways. The current
that its cells draw (from sign-off's ``power/instances.tsv``, at 1.2 V) is
held to the narrowest pin on the path. The whole current is held to the drawn
rail that the path crosses, because in the metal that current runs in the
rail. A resistor found on no shape is still judged at the layer's minimum
width, and a via found nowhere as one cut.

Figures
~~~~~~~

The currents are the averages of the testbench's sustained workload at the
typical corner, which keeps every channel busy. The analysis feeds each
TopMetal1 strap at the points where the kit's stock TopMetal2 grid crosses it,
75.6 um apart. The check also bounds what a strap carries between two of the
chip's feeds 75.6 um apart, wherever they lie, by the largest current that the
strap draws within any 75.6 um of its length. The figures below are the worse
rail of each level, from sign-off's power and IR analyses of the released
layouts (the partition of run 14 and layout 18 of the top) in run 16, the
top's with the partitions' power drawn through it. The first column
of each level is the earlier check, against the LEF's limits with the
minimum-width fallback, and the second is the present one.

=================================  ==========  ==========  ==========  ==========
Worst ratio to the limit           ``nvc_channel``         ``tinamou_nvc``
---------------------------------  ----------------------  ----------------------
Segment                            LEF         carried     LEF         carried
=================================  ==========  ==========  ==========  ==========
Metal1 rails                       0.084       0.494       0.107       0.630
Metal1 cell pins, cells' current   0.170       0.263       0.266       0.841
Metal1 cell pins, rail current     (above)     0.366       (above)     0.570
Via1, Via2, Via3                   0.020       0.118       0.025       0.145
Metal4 (SRAM pins)                 0.004       0.001       0.003       0.001
Via4                               0.020       0.118       0.025       0.145
Metal5                             0.0002      0.0014      0.0003      0.0016
TopVia1                            0.014       0.084       0.018       0.104
TopMetal1, from the feed points    0.005       0.032       0.010       0.058
TopMetal1, between feeds           0.008       0.048       0.007       0.041
=================================  ==========  ==========  ==========  ==========

Every segment passes at the carried limits, so no layout change is needed.
The worst is 0.84, where the analysis passes the whole 37 uA of a clock buffer
(``clkbuf_31_9_0_clk``, an ``sg13g2_buf_16``) through one 0.26 um finger of
its pin. The cell spreads that current over 13 such fingers. The rails follow at 0.63. The Metal4
figures fell because the SRAMs' pins are now read at their own 2.81 um width.

On the layouts of run 19 at 5.38 mm2, the same check on the two levels'
whole sign-off runs reads, at the carried limits:

=====================================  ===============  ===============
Worst ratio to the carried limit       ``nvc_channel``  ``tinamou_nvc``
=====================================  ===============  ===============
Metal1 rails                           0.837            0.747
Metal1 cell and macro pins             0.300            0.496
Metal1 cell pins, rail current         0.708            0.570
Via1, Via2, Via3, Via4                 0.218            0.149
Metal4 (SRAM pins)                     0.001            0.001
Metal5                                 0.001            0.002
TopVia1                                0.155            0.107
TopMetal1, drawn and pins              0.029            0.101
TopMetal1, between feeds               0.067            0.057
=====================================  ===============  ===============

Every segment passes, and no layout change was made for it. The partition's
worst is a Metal1 rail at (747.40, 563.22) um, inside the Metal5 band, that
carries 62.4 uA on its 0.44 um, 0.837 of the carried limit and 0.142 of the
LEF's. On the layouts of run 17 the worst was 0.945, a rail at (955.21,
483.84) um just below the band. A change to the band or to the cells under it
needs the check again.


Clock and signal wire currents
------------------------------

``make check-supply-em`` also runs ``scripts/signal_currents.tcl`` on each
level. It reads the routed database, the typical Liberty views, sign-off's
typical parasitics and the toggle rates of its power analysis, which runs
``clk`` at 7.5 ns (133 MHz). The clock nets are found as the trunk check finds
them, and a trunk is a clock net that drives a buffer or an inverter. For each
net with load C and toggle rate R at 1.2 V, each edge moves C V through the
driver's end of the wire, in turns one way and the other. The signed average
is therefore zero, and the check gives the average magnitude C V R. The
current of one edge is taken as a triangle over the full swing, the 20% to
80% slew divided by 0.6, which gives the RMS and peak currents. The script
fails on a missing file, on parasitics missing from more than 1% of the nets,
and on any clock net without a toggle rate.

=========================  ==========  ===============  ===============  ===================
Level and kind             Nets        Largest average  Largest RMS      Nets of both
=========================  ==========  ===============  ===============  ===================
partition, clock trunks    216         25.8 uA          219 uA           clknet_22_0__f_clk,
                                                                         clknet_4_0_0_clk
partition, clock leaves    322         19.7 uA          159 uA           clknet_leaf_77_clk
partition, signals         14,075      4.6 uA           80.0 uA          net2388
top, clock trunks          420         47.4 uA          392 uA           clknet_1_0_0_axil_clk
top, clock leaves          715         22.3 uA          132 uA           clknet_leaf_337_clk
top, signals               33,423      14.3 uA          198 uA           net23964, net19325
=========================  ==========  ===============  ===============  ===================

The figures are those of run 19. The top's largest trunk, the root of the
``axil_clk`` tree, drives 296 fF from an ``sg13g2_buf_16`` and peaks at
4.9 mA. The kit's limits (section 2.15) are
averages of direct current, and the kit gives no RMS, peak or
alternating-current limit, so these currents are not judged. Away from pin
access the trunks run at double width on Metal4 and Metal5, which halves
their density.


Antenna
-------

Sign-off checks every net against the technology LEF's antenna ratios, the
kit's rule against gate oxide damage during manufacture. Both levels pass with
no net over (run 19).


Not checked
-----------

=====================================  ============================================================
Mechanism                              Why it is not checked
=====================================  ============================================================
electromigration of signal and         the kit gives only average limits for direct current, and
clock wires                            no RMS, peak or alternating-current limit. Their currents
                                       are given under Clock and signal wire currents
Black's parameters of the kit's        the kit gives none, so the grade rests on published ranges,
aluminium                              judged at their strict end
supply currents at other corners       the grid is judged at the typical corner's workload. The
                                       fast corner's 1.32 V raises switching current by about
                                       10%, which would take the worst ratio from 0.84 to 0.93
contacts and wires inside cells and    the cells' and SRAMs' own layouts are the kit's, and the
SRAMs                                  supply currents stop at their pins
hot carriers and bias temperature      the kit on this machine has no degradation data or aged
instability                            views. The 8% derate is the only allowance
gate oxide breakdown                   no data in the kit. The block runs at the kit's 1.2 V
                                       core voltage, and its fast corner is 1.32 V
dynamic IR drop                        only the static drop is analysed
slow paths at low temperature          the kit has no slow corner below 125 C
=====================================  ============================================================
