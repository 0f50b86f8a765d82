Clock tree across the hierarchy
===============================

The first full pass (run 04) left the top's tree balanced at the partitions'
clock pins and among its own flops only loosely. Flat timing, written for this
pass (``make check-flat-timing``), read 0.906 ns of skew among the flops of both
levels at the slow corner, and 1.610 ns once the SRAMs' clock pins were counted,
against the 0.6 ns allowed. The tree builder had made 38 to 50 levels of buffers
over the 6 mm die, with 2.0 to 4.9 ns of latency.

The tree was rebuilt on the run 04 placement of the top (netlist of ``db540f9``)
with four sets of options, each judged on the builder's own report and on the
late clock arrival at every flop, a partition's flops taken as its pin plus the
1.7 ns of its view's insertion delay:

====  ==================================================  ===================  =====================
Try   Options                                             Latency (ps)         Flops of both levels
====  ==================================================  ===================  =====================
a     buffers 100 um apart (taken as 151), skew 0.3 ns    2,202 to 4,676       4.10 to 5.28 ns
b     buffers 300 um apart, skew 0.3 ns, no tree waits    1,149 to 3,036       2.82 to 3.42 ns
c     buffers 300 um apart, skew 0.15 ns, no tree waits   1,192 to 2,906       2.85 to 3.26 ns
d     as c, 500 um apart, partitions' insertion ignored   1,342 to 2,107       1.51 to 3.25 ns
====  ==================================================  ===================  =====================

Try c was kept. Waiting for the ``axil_clk`` tree (the builder's default) made
the ``clk`` tree 1.8 ns later than it needed to be, so the ``axil_clk`` tree is now
delayed at its port by buffers until it meets ``clk`` at the register file, as
the clock plan asks (15 buffers). Try d shows that the partitions' insertion
delay must be counted: without it their flops came 1.7 ns late.

Taken to GDS with try c, the same netlist gave 0.431 ns of skew at the flops in
flat timing at the slow corner, but 1.088 ns with the SRAMs' clock pins, because
the partition's own tree clocked its two SRAMs 0.75 ns before its flops. The
partition's tree is now held to 0.15 ns of skew with the SRAMs among its sinks.
The sign-off command's slack and electrical checks on that top layout read setup
-0.070 ns from one map's read register to another map's write port (the map
update merged the word read and wrote it in one clock, across the die) and nine
pins up to 0.847 ns of transition. The RTL now registers the merged word a
clock before the write, and the closing ECO repairs setup to 0.2 ns and slews
to 15% under the limit, because sign-off's extraction reads the long wires of
the top about 12% heavier than the flow's.

A first flat timing run mixed the 1.08 V and 1.35 V slow cell libraries, which
took the partitions' flops 35% too fast and showed a false hold miss of
0.245 ns into the staging SRAM. The script now stops when its Liberty files
name more than one supply or define a cell twice.

What was not checked here: hold at the top with the new trees (judged in run
07), and the trees' wires against the trunk rule (run 07).
