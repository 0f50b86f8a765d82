First whole sign-off run of the top
===================================

The sign-off command was run whole on the top of run 07
(``signoff run signoff/tinamou_nvc.toml --record``), with the RTL of the freeze,
the scripts of ``15dbcf3`` and the partition's views and GDS of run 08. Every
check but DRC had ended after 30 minutes; DRC, which runs the kit's deck with
its extra rules on one core each, was still running after 48 minutes, when this
record was written, so the run has no verdict yet. The results, by class:

=====================  ========================================================
Result                 Checks
=====================  ========================================================
pass                   lock, design, size, grid, equiv, placement, parasitics,
                       electrical, corners, bench, macros, coverage, exceptions,
                       clocks, constrained, sdc, routing, power, IR drop, LVS,
                       RTL
fail, configuration    structure: the two low address bits of each AXI4-Lite
                       address are read by nothing, as the interface says;
                       crossings: the partitions' ready/busy and reset pins
                       were taken as ending on no flip-flop, because each
                       partition synchronizes them itself
fail, layout           antenna: two nets into partitions, ratios 252 and 346
                       against 200 (``u_channel0/dump_data[0]`` and
                       ``u_channel3/dump_data[0]``); slack: setup -0.299 ns at
                       the slow corner on three map read paths,
                       ``u_map6.rdata[9]`` into ``u_vault.engine_merged[9]``
fail, bench            gatesim: every run fails from random starts on an
                       assertion inside a partition (``bch_correct``,
                       ``group_aligned``), which the top simulates as RTL
open                   mutants: 23 of 30 caught (76.7%, the bar is 85%)
not judged             DRC, unfinished (see above)
=====================  ========================================================

Figures: hold +0.077 ns at the fast corner in every mode, worst static drop
0.96 mV on VDD (0.08%) and 1.05 mV on VSS (0.09%) at the top, 34,575
synthesized cells, 11,212 timed endpoints. The run's report, which the
project's IR-drop sum reads, is written only when the run ends, so these drops
are read from its IR logs.

The configuration now allows the two address bits and takes the partitions'
pins as synchronized inside them, and the ECO puts an antenna diode beside each
of the partitions' 86 input pins (run 10). The map read paths run from the map
SRAMs' read registers at the die's two ends to the merge register at its centre,
about 2.5 mm: the flow reads them 0.5 ns faster than sign-off, whose extraction
takes 12% more capacitance, and the ECO's setup repair to 0.5 ns gained only
5 ps on them. Closing them needs a second clock for the path, with the
allocators held off the map while the word is merged, or a register stage at
each group of maps. The gate-level failure comes from the review fix R18: a
partition's reset synchronizer is clocked, so from a random start the partition
runs unreset for two clocks and its own assertions see that state. The fix is
a power-up clear for the partitions' synchronizers while both reset pins are
low, as the top has, which needs a port on the partition. Neither is done here.
