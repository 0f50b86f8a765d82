Closure on correlated parasitics
================================

Both levels were rebuilt from the RTL of ``d59d8e7`` (map groups and the
partitions' power-up clear) with the scripts of ``92bf616``, the partition at
1,229.28 x 684.18 um and the top at 5,800.32 x 1,160.46 um (run 11).

Parasitics
----------

Sign-off read about 12% more capacitance than the flow's own extraction, so
the flow closed paths that sign-off failed (run 09). The flow's extraction was
compared net by net with sign-off's on the final databases of run 10 (47,905
nets of the top, 17,854 of the partition, all matched):

======  ======  ==================  ====  =================
Corner  Nets    Capacitance factor  r2    Resistance factor
======  ======  ==================  ====  =================
slow    signal  1.1231              1.00  1.0039
slow    clock   1.0225              0.99  1.0359
fast    signal  0.8825              1.00  1.0039
fast    clock   0.8034              0.99  1.0359
======  ======  ==================  ====  =================

The resistance factor holds only once the vias carry the technology LEF's
resistance: the platform's setting is a tenth of it, and with it resistance
came out 4.4 times low with r2 = 0.74. The placement estimates were 20% low on
the top and within 1% on the partition, and are scaled by level.
``flow/rc_correlation.tcl`` holds the factors, and the placement repair, the
repairs after global routing, the clock slew step, the ECO, the stage reports
and the partition's views all time on scaled parasitics.

On the same databases (run 10), before and after scaling:

===========  ==========================  =============  ===========  ========
Level        Figure                      Flow as built  Flow scaled  Sign-off
===========  ==========================  =============  ===========  ========
nvc_channel  setup, slow (ns)            +0.289         +0.253       +0.270
nvc_channel  hold, fast (ns)             +0.064         +0.045       +0.038
nvc_channel  worst data slew, slow (ns)  n/a            0.693        0.684
tinamou_nvc  setup, slow (ns)            +0.219         -0.308       -0.290
tinamou_nvc  hold, fast (ns)             +0.136         +0.118       +0.087
tinamou_nvc  worst data slew, slow (ns)  n/a            0.697        0.694
===========  ==========================  =============  ===========  ========

The flow's timer on sign-off's own parasitics gave sign-off's figures within
10 ps, so the rest of the gap is the parasitics. On the final databases of
this run, in the func mode:

===========  ================  ===========  ========
Level        Figure            Flow         Sign-off
===========  ================  ===========  ========
nvc_channel  setup, slow (ns)  +0.274       +0.288
nvc_channel  hold, fast (ns)   +0.094       +0.092
tinamou_nvc  setup, slow (ns)  +0.314       +0.338
tinamou_nvc  hold, fast (ns)   +0.057       +0.023
tinamou_nvc  worst data slew   under 0.776  0.766
===========  ================  ===========  ========

Hold at the top's fast corner stays 31 to 34 ps optimistic, which the top's
ECO margin of 0.04 ns covers.

ECO on a crowded top
--------------------

The ECO now repairs in up to three rounds, since each reroute through the
strip can break slews again. Its first settings, taken over from the
uncorrelated flow (setup margin 0.2 ns, slew guard 15%, repair at the
placement's 25% margin, hold repaired to 0.1 ns, the partitions' antenna
diodes added in the ECO), touched 2,500 to 5,500 nets and made the routed top
worse. The settings that closed the top repair only what sign-off would fail,
with the guards the correlation allows:

==================  ============  ==============
Setting             First         Final
==================  ============  ==============
setup margin        0.2 ns        0.05 ns
hold margin         0.1 ns        0.04 ns
slew guard          15%           3%
slew repair margin  25%           3%
antenna diodes      in the ECO    before routing
==================  ============  ==============

The final top's ECO: the routed design read setup +0.283 ns, hold +0.003 ns
and 18 slews over the guard; the three rounds rerouted 842, 28 and 30 nets
and ended at setup +0.315 ns, hold +0.057 ns and no violation.

Clock tree
----------

The clock slew step swapped every clock driver whose loads saw more than the
guard on the global routes for the strongest cell of its kind. In the
partition that put the sequencer's branch (215 flops) 0.25 ns ahead of the
rest after routing. It now steps each driver up one size at a time until its
loads meet the guard, and the partition's flops span 1.827 to 2.171 ns (late,
slow) against 1.710 to 2.147 ns before.

Flat timing of the final layouts (``make check-flat-timing``, scaled
parasitics):

=======  ====================  ======================  =====  ==========  ========
Corner   Top flops (ns)        Partition flops (ns)    Skew   Setup WNS   Hold WNS
=======  ====================  ======================  =====  ==========  ========
slow     3.679 to 4.219        3.583 to 4.028          0.636  +0.305      +0.265
fast     1.644 to 1.952        1.609 to 1.801          0.343  n/a         +0.057
=======  ====================  ======================  =====  ==========  ========

The skew misses 0.6 ns at the slow corner. The latest flops are 112 of the
solver's, behind a branch of the top's tree that runs 36 levels deep and
crosses the strip between x = 2,200 and 3,300 um five times, and the earliest
are partition 0's. The top's own flops must reach the partitions' insertion
delay of about 2.0 ns, which the tree builder does with chains of single
buffers whose wires spread after routing. Not tried: a shallower partition
tree, or a skew step after routing that delays early partitions and speeds
late leaves.

Final figures
-------------

=====================  ==============  ===============
Figure                 nvc_channel     tinamou_nvc
=====================  ==============  ===============
setup, slow (flow)     +0.274 ns       +0.314 ns
hold, fast (flow)      +0.094 ns       +0.057 ns
limit violations       0               0
placed cells           18,111          49,449
cell area              305,964 um2     778,485 um2
router violations      0               0
=====================  ==============  ===============

.. image:: images/12_tinamou_nvc_final.png

.. image:: images/12_nvc_channel_final.png

The pictures show both levels after the ECO.

Sign-off
--------

The partition's whole run (``signoff run signoff/nvc_channel.toml --record``,
testbench of ``ba2c197``, 18 minutes 52 seconds) ends in SIGNOFF PASS, 29
checks: setup +0.288 ns, hold +0.092 ns, IR drop 0.087%, 17.0 mW on the
workload, coverage 97.9% of lines and 97.4% of branches, mutants 86.7% (95%
of control), DRC and LVS clean.

The top's whole run (``--record``, scripts of ``92bf616``, started 14:41)
gave, before its DRC:

===========  ==========================================================
Check        Result
===========  ==========================================================
slack        all 72 items pass: setup +0.338 ns, hold +0.023 ns; the
             check failed only on the open row for the old setup miss,
             now removed
electrical   pass, 28 of 28 (worst data slew 0.766 ns)
antenna      fail: ``net5350`` into ``u_channel1/dump_data[2]`` at a
             ratio of 203.35 on Metal4, limit 200
gatesim      fail: from random starts the encoder's remainder kept its
             start value (below)
mutants      26 of 30 (86.7%), 17 of 20 control (85%); failed only on
             the open row for the old miss, now removed
ir           pass: 0.12% (VDD), 0.10% (VSS)
others       pass: design, size, structure, placement, grid, bench,
             crossings, equiv, macros, parasitics, corners, coverage,
             exceptions, clocks, constrained, sdc, routing, power, rtl
drc, lvs     not ended when this was written
===========  ==========================================================

The gate-level runs failed from random starts because a synchronizer's
output can start low, so its reset net never falls, and a block behind a
clock gate that is closed during reset keeps its start values until its
first enabled edge: the encoder's remainder gave a wrong first parity byte
and later beats differed. The same happened in the RTL from a random start,
and the hardware, whose resets act on their level, is not affected. The
bench now starts with ``test_mode`` high, which passes the pins to every
internal reset, so lowering the pins makes every reset net fall
(``ba2c197``). ``signoff run ... --only bench,gatesim`` on the same layout
then passed all 24 gate-level runs. The partition's scan shift bench held the
new ``rst_clear_n`` low, which kept its reset synchronizer's flops, links of
chain 2, cleared; it now holds it high, and every chain of both levels
shifts.

The project's checks on these layouts: clock trunks pass at both levels,
scan shift passes all chains, the four-state reset simulation passes, both
floorplan checks pass (partition utilization 55.1%, channels 20.00 um), and
flat timing fails on the skew above. ``make signoff-build`` from the
committed files gave the same top DEF and netlist, byte for byte, as the
layout that was signed.

Not run: the IR-drop sum (``make check-ir-drop``), which reads the top's
report, not yet written.

Run 13 rebuilt the top twice more, for the antenna net and the flat skew; its
layout 14 is the final one.
