Antenna diodes, the test_mode net and the solver's clock buffers
=================================================================

Run 12's layout failed the antenna rule on one net and the flat skew, so the
top was rebuilt twice from the same RTL and partition.

Layout 13 (``3b18bcb``) puts the partitions' input diodes back into the closing
ECO, as in run 10. Placed before routing, they had left ``net5350`` into
``u_channel1/dump_data[2]`` at a ratio of 203.35 against 200 on Metal4. On
layout 13 the antenna check passes, and so do slack (setup and hold in every
mode and corner), gate-level runs, routing, power and the other layout
checks (``signoff run ... --only``, LVS and DRC left out). It failed the
electrical check on four pins, the worst ``load_slew26555/A`` at 1.054 ns and
``u_channel1/test_mode`` at 1.015 ns: the ECO's later rounds counted limit
violations under case analysis, which holds ``test_mode``, so they never saw
that net. Flat skew also rose to 0.747 ns at the slow corner, with the
solver's flops again the latest.

The cause of the late solver flops: the tree builder places its buffers
among their loads, but the buffers join no region, so legalizing pushed
them out of the solver's fence. On layout 12 a leaf buffer stood at
x = 2,267 um, 770 um from its driver at x = 3,039 um, and the tree's path to
it crossed the strip five times.

Layout 14 (``b96e108``) adds every clock buffer whose loads lie mostly in
the solver's fence to that fence, level by level (110 buffers), and repairs
and counts the ``test_mode`` net in every ECO round.

===================================  ==========  ==========  ==========
Figure (flow, slow corner unless     Layout 12   Layout 13   Layout 14
marked)
===================================  ==========  ==========  ==========
setup (ns)                           +0.314      +0.013      +0.251
hold, fast (ns)                      +0.057      +0.096      +0.041
flat skew, slow (ns)                 0.636       0.747       0.574
flat skew, fast (ns)                 0.343       0.393       0.304
top flops, slow (ns)                 3.68-4.22   3.76-4.39   3.71-4.18
partition flops, slow (ns)           3.58-4.03   3.64-4.09   3.61-4.05
sign-off antenna                     1 net over  pass        pass
sign-off electrical                  pass        4 pins      pass
===================================  ==========  ==========  ==========

On layout 14, ``signoff run signoff/tinamou_nvc.toml --only`` every check
but DRC, LVS, bench, coverage and mutants (the last three judge the RTL,
unchanged since run 12) passes: slack 72 of 72 (setup +0.256 ns, hold
+0.029 ns at the fast corner), electrical 28 of 28 (worst data slew
0.751 ns), antenna, routing, power, IR drop, gate-level runs 24 of 24,
equivalence, clocks and the rest; antenna failed only on its open row, now
removed. The flat skew of 0.574 ns passes the 0.6 ns limit but not the
0.5 ns that the flow aims at, to leave room for the 0.1 ns that it moves from
layout to layout. The latest flops are still the solver's (4.184 ns) and the
earliest partition 0's (3.609 ns). Nets crossing the strip's quarter lines:
859, 1,123 and 467.

LVS on layout 14 passes 11 of 12 items (no open, short, port or device
fault in the top's own layout); the twelfth asks for a clean run of the
partition on the same GDS file, and the partition's GDS had been streamed
again, with the same layout, after its passing run 12. The top reads 38.7 mW
on the workload. Not run on layout 14: DRC. The whole run of run 12 judges DRC
on layout 12, which differs from layout 14 in the ECO's diodes and buffers and
in the solver's clock buffers; two of its six extra decks ended with no marker
(after 1 h 14 min and 1 h 44 min), and the rest were still running when this
was written.

Layout 15
---------

A run of the kit's main DRC rules alone on layout 14 (a scratch
configuration with ``extra_rules = false``, 52 minutes) passed 3 of 3 items,
but its reports held 8 NW.b1 and 404 M1.b markers, all at the edges where
the two map SRAMs of a channel abut, which the sign-off command counts as
inside the kit's macros. Layout 15 (``8e02121``) stands the two maps 10.08 um
apart so that no marker stands there at all, and removes the row pieces
shorter than 15 um that the gap left between the macros, whose rails no
strap reached (the first build stopped on them in the IR-drop check).

The ECO ended its three rounds at setup -0.013 ns on one endpoint with the
flow's scaled parasitics; sign-off reads +0.055 ns on the same layout.

===================================  ==========
Figure (layout 15)                   Value
===================================  ==========
sign-off setup, slow (ns)            +0.055
sign-off hold, fast (ns)             +0.085
sign-off worst data slew (ns)        0.747
flow setup, slow (ns)                -0.013
flat skew, slow / fast (ns)          0.520 / 0.268
top flops, slow (ns)                 3.22-3.69
partition flops, slow (ns)           3.35-3.74
IR drop, VDD / VSS                   0.077% / 0.075%
IR drop of both levels, VDD / VSS    0.132% / 0.162%
power on the workload                37.2 mW
strip crossings W/4, W/2, 3W/4       816, 1,187, 490
===================================  ==========

``signoff run signoff/tinamou_nvc.toml --only`` every check but DRC, LVS,
bench, coverage and mutants passes on layout 15: 22 of 22. The IR-drop sum
(``scripts/ir_drop_sum.py``) reads the partition's whole run 12 and this run's
report. LVS passes 11 of 11 items (``--only lvs``, 12 minutes), once the
partition's DRC and LVS had been run again on its GDS, which every build
streams anew. The kit's main DRC rules alone (a scratch configuration with ``extra_rules = false``) pass on layout 15 with no marker in any deck, in 44 minutes; the extra rules were not run on it. The flat timing check fails on the flow's -0.013 ns.

.. image:: images/13_tinamou_nvc_final.png
