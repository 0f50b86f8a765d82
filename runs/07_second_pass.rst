Second full pass of both levels
===============================

Both levels were rebuilt from synthesis to GDS on the RTL of commit ``249b168``,
which holds the fixes of the plan's second review (R14 to R19 in the design
review) and the registered map update, with the clock and ECO scripts of run 06
and after. This pass is the one that the RTL freeze refers to. The flow's own
figures, with its constraints:

============  ==========  ==========  ==========  ==========  =====  ======  ========
Level         Setup WNS   Setup TNS   Hold slow   Hold fast   Slew   Cells   Cell area
============  ==========  ==========  ==========  ==========  =====  ======  ========
nvc_channel   +0.289 ns   0           +0.055 ns   +0.063 ns   0      17,715  302,655
tinamou_nvc   +0.207 ns   0           +0.224 ns   +0.103 ns   0      47,109  745,720
============  ==========  ==========  ==========  ==========  =====  ======  ========

Partition. Synthesis gave 14,314 cells (13,491 without buffers and ties) and
2,411 registers. The partition's tree now counts its two SRAMs among its sinks:
the flops are reached at 1.75 to 2.00 ns and the SRAMs at 1.79 to 1.90 ns, late
at the slow corner, where the first pass clocked the SRAMs 0.75 ns early. The
SRAMs' hold times (up to 0.96 ns at the slow corner) are met by hold buffers on
their inputs. Utilization is 53.0% at placement and 54.6% after the ECO (cell
area over the core less the SRAMs and their halos, floorplan check). Its clock
pin is now 0.4 um wide, the width of the top's trunks, which otherwise narrowed
over the last 10 um to reach it.

Top. Synthesis gave 34,575 cells and 5,269 registers, under the 36,000 allowed
for the top's own logic. The tree is built as run 06 found, then each
partition's clock pin is delayed until its flops, through its view's insertion
delay, meet the top's own flops on average (one buffer on three of the four
pins), and ``axil_clk`` is delayed at its port to meet ``clk`` at the register
file (16 buffers). The synchronizers of ``axil_rst_n`` and ``power_fail`` stand
by the west edge and the core reset's at the centre. Global routing leaves
0.2% of the die above capacity, with free tracks everywhere, and detailed
routing ends with no violation. The east end of the die holds almost no logic:
the outline is set by the 5:1 rule and by the height that the north strip
needs for the nets crossing its middle, not by the cells.

Checks of the project on this pass:

====================================  =================================================
Check                                 Result
====================================  =================================================
flat timing, slow corner              skew 0.609 ns (9 ps over 0.6 ns), setup +0.207 ns, hold +0.055 ns
flat timing, fast corner              skew 0.225 ns, hold +0.064 ns
clock trunks, both levels             every trunk on Metal4/Metal5 at double width
                                      (289 trunks, 57.4 mm, at the top and 172, 21.4 mm, in the partition)
scan shift, both levels               4 partition chains (602 and 603 flops) and 24 top
                                      chains (602 to 659) shift without a wrong bit
four-state reset simulation           no control output unknown after reset
floorplan check, both levels          passes; channels 20.16 um between partitions
====================================  =================================================

Three faults of the flow were found and mended on the way. The ECO buffered
input ports after its slew repair, which left 11 wires over the limit at
sign-off; it now buffers them first. It left the nets of ports under case
analysis (``test_mode``) unbuffered, and sign-off read 0.837 ns on the
partition's ``test_mode`` net at its clock gates; it now repairs them with the
case released. The router took clock trunks off their layers when the ECO
rerouted them; clock buffers are now upsized at global route, and the ECO keeps
unchanged cells in place and holds the trunks to their layers again.
