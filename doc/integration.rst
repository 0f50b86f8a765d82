Tinamou-NVC integration notes
=============================

Tinamou-NVC is delivered as one hard block, ``tinamou_nvc``, with its four
channel partitions (``nvc_channel``) merged in. It sits between the DRAM
controller on its north side and the NAND PHY row on its south side. The final
layouts are those of run 19, at the specification's 5.38 mm2 outline, for both
levels. Function, floorplan and
clocking are given in the specification ("Tinamou-NVC specification"), and
ports and registers in the interface description ("Tinamou-NVC interface").


Outline
-------

The die is 5,196.00 x 1,035.72 um (5,381,601 um2). Every coordinate in these
notes is in um from the die's south-west corner, which is the origin of the
block's LEF and GDS, with x to the east and y to the north. The core spans
7.68 to 5,188.32 in x and 3.78 to 1,031.94 in y.

The four partitions stand in a row along the south edge, unrotated, each
1,229.28 x 684.18 um. Each channel's two map SRAMs (416.64 x 118.78 um) stand
on the north edge of its quarter.

===========  ==========================  ===================================
Channel      Partition, lower-left (um)  Map SRAMs, lower-left x (um)
===========  ==========================  ===================================
0            (109.44, 18.90)             7.68 and 434.40
1            (1,358.72, 18.90)           1,299.36 and 1,726.08
2            (2,608.00, 18.90)           3,053.28 and 3,480.00
3            (3,857.28, 18.90)           4,344.96 and 4,771.68
===========  ==========================  ===================================

The map SRAMs stand at y = 910.98. The top routes signals up to TopMetal1
and the partitions up to Metal5. TopMetal2 is not used anywhere in the block
and is left to the chip.


Pins
----

Signal pins lie on the north, south and west edges, and the east edge has
none. North and south pins are on Metal4, west pins on Metal3, and the two
clock pins on Metal5. For each group of pins the table gives the lowest and the
highest pin centre along its edge, x on the north and south edges and y on the
west edge. A bus whose bits lie more than 50 um apart is split into rows. The
LEF abstract holds the exact rectangle of every pin. The table is made from
that abstract by ``make pin-table`` and is that of run 19.

.. include:: generated/tinamou_nvc_pins.rst

Every supply pin is a vertical TopMetal1 strap 2.2 um wide. VDD and VSS
alternate on a 78.08 um pitch, VSS 39.04 um east of VDD, on the same pitch and
origin as the partitions' own straps. Over each partition the top covers the
partition's strap with its own TopMetal1 and makes that join a pin as well, so
every strap on the pitch is a pin over the full height of the die, and the chip
can feed the partitions from TopMetal2. Each of the three channels between
partitions holds one more VDD and VSS strap off the pitch, which runs only
along the partitions (y from about 11 to 711), as the table shows.


Clocks
------

``clk`` runs at 133 MHz (7.5 ns) and enters at its own pin on the west edge.
``axil_clk`` runs at 66.7 MHz (15 ns) and must be divided by two from ``clk``
outside the block, with its rising edges aligned to those of ``clk`` at the two
pins. Both clocks are defined at their pins, and the block times every path
between the two domains as synchronous. The ``axil_clk`` tree is delayed at
its pin so that it meets the ``clk`` tree at the register file.

Phase error between the pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The constraints assume that the rising edges at the two pins coincide, so any
phase error between them is not in the block's timing. An error takes its full
size from the hold margin of the crossings in one direction and from the setup
margin of the crossings in the other. When ``axil_clk`` arrives late, the
``clk`` to ``axil_clk`` crossings lose hold margin and the crossings back to
``clk`` lose setup margin, and the other way round when it arrives early. The
only margin that the constraints reserve on a crossing is the clock
uncertainty, 0.25 ns for setup and 0.05 ns for hold. The smaller of the two
sets the limit, so the block tolerates 0.05 ns of phase error between the
rising edges at its pins, jitter between the two edges included.

The crossings have more slack than that, but none of it is reserved. At the
slow corner the crossings have at least 0.307 ns of setup slack and 0.783 ns
of hold slack in the flow's extraction (run 19). On the routed layout
``axil_clk`` reaches the register file before ``clk`` (its flip-flops there
at 4.06 to 4.08 ns, those of ``clk`` at 4.66 to 4.85 ns, late arrivals at the
slow corner),
although its tree was matched to ``clk`` there after the tree was built; the
crossings' slack above includes that offset. Over all paths of the block the
least slack is 0.101 ns for hold and 0.150 ns for setup (run 19). You must keep the error within 0.05 ns, or time the
crossings again with your own figure as extra uncertainty.

Insertion delay
~~~~~~~~~~~~~~~

The block's clock trees are balanced at the flip-flops of both levels. The
table gives the clock arrival at the registers of each group, from each clock
pin, measured flat across both levels with the partitions' netlists and
parasitics in place (``make check-flat-timing``, midway between early and
late).

============  =====================  ======  ==============  ==============
Clock pin     Registers              Count   Slow (ns)       Fast (ns)
============  =====================  ======  ==============  ==============
``clk``       top flip-flops         5,297   4.114 to 4.481  1.775 to 1.953
``clk``       partition flip-flops   9,664   4.281 to 4.670  1.900 to 2.082
``clk``       SRAM clock pins        24      4.172 to 4.502  1.816 to 1.985
``axil_clk``  top flip-flops         239     3.736 to 3.753  1.583 to 1.602
============  =====================  ======  ==============  ==============

The table is that of run 19. The flat skew of ``clk`` over all of them is
0.556 ns at the slow corner and 0.307 ns at the fast corner, against a limit
of 0.6 ns. Slow is ``slow_1p08V_125C`` and fast is ``fast_1p32V_m40C``.

Of that delay, the partition's own tree from its ``clk`` pin to its
flip-flops takes 1.90 to 2.15 ns at the slow corner and 0.81 to 0.93 ns at the
fast corner, at 0.1 ns of slew on its clock pin. These are the minimum and
maximum clock tree paths of the partition's timing views (run 19).

The port budgets below count from the mean arrival at the registers. Sign-off
measures it as follows (run 19), and the port skew that it reports for the
registers behind the ports is 0.173 ns at the slow corner.

============  ==========  =============  ==========
Clock         Slow (ns)   Typical (ns)   Fast (ns)
============  ==========  =============  ==========
``clk``       4.239       2.720          1.888
``axil_clk``  3.696       2.309          1.581
============  ==========  =============  ==========


Port timing
-----------

Each budget is the part of the clock period that belongs to the chip, counted
from the mean clock arrival at the block's registers. For an input it is the
latest arrival at the pin after that moment, and for an output it is the time
that the chip needs after the pin before the same moment one period later. The
least delay is 0 ns on every port in every mode, so inputs may change no earlier
than the mean arrival, and outputs hold until it. If your own flip-flops see
the clock at another moment, the difference comes out of the budget.

=============================================  ============  =================================  =========================
Ports                                          Clock         ``func``                           ``shift`` and ``capture``
=============================================  ============  =================================  =========================
``s_axis_*``, ``m_axis_*``                     ``clk``       3.0 ns                             20 ns
``chN_*`` except ``chN_rb_n``                  ``clk``       3.4 ns                             20 ns
``s_axil_*``, ``irq``                          ``axil_clk``  8.0 ns                             20 ns
``scan_in``, ``scan_out``                      ``clk``       3.0 ns, not used                   20 ns
``scan_en``, ``test_mode``                     ``clk``       held at 0                          20 ns
``power_fail``, ``chN_rb_n``, ``rst_n``,       ``clk``       asynchronous, 7.5 ns from the pin  20 ns
``axil_rst_n``                                               to its synchronizer
=============================================  ============  =================================  =========================

The test-mode budgets are 40% of the 50 ns period. The block's timing assumes
that every input is driven by an ``sg13g2_buf_4`` and that every output drives
20 fF. Another driver or load changes the block's port timing, which must then
be checked again.


Resets
------

``rst_n`` resets the ``clk`` domain of both levels and ``axil_rst_n`` the
``axil_clk`` domain. Both are active low and asynchronous. Each passes through
a reset synchronizer in its domain, which asserts and releases the internal
reset on a rising edge of the domain's clock, two to three clocks after the
pin changes. Each partition has its own synchronizer on ``rst_n``.

Power-up
~~~~~~~~

1. Hold both pins low while the supply comes up. While both are low, the OR of
   the two pins clears every reset synchronizer of both levels at once, without
   a clock. Every port, the NAND channels included, is then idle before the
   first clock edge (both ``ce_n`` bits, ``we_n`` and ``re_n`` high, ``cle``,
   ``ale``, ``dq_oe``, ``dqs_oe`` and ``wp_n`` low).
2. Start both clocks, and keep ``rst_n`` low for at least 10 ``clk`` clocks
   and ``axil_rst_n`` low for at least four ``axil_clk`` clocks, each with its
   clock running.
3. Release the pins in either order. Each domain leaves reset two to three of
   its clocks after its pin rises.

After ``rst_n`` is released, the block resets every die (FFh), switches it to
NV-DDR2 and shows busy in STATUS until all four channels have answered. A
CONTROL write or a MAP_DATA access responds SLVERR until the core has left
reset, and a MAP_DATA access goes on responding SLVERR while STATUS reads
0x10 (busy), until STATUS bit 4 falls. The bad-block maps are SRAMs without reset, so you must scan or write
them before you arm or restore.

Only the clear at power-up acts without a clock. If only ``rst_n`` is low at
power-up, the synchronizers start in an unknown state, and the NAND outputs can
change in the first two clocks until the reset has passed its synchronizer.
While one pin is low, a glitch low on the other clears both domains at once,
so a glitch on ``rst_n`` while ``axil_rst_n`` is low is a reset of the core
shorter than 10 clocks, which is not allowed while a channel reads.

One pin alone
~~~~~~~~~~~~~

``rst_n`` alone resets the core and the four partitions on a ``clk`` edge. Hold
it low for at least 10 ``clk`` clocks, longer than the PHY's read latency of up
to 8 clocks, and never pulse it shorter while a channel reads: bytes requested
before a shorter reset arrive after it and are counted against no request, and
the next restore then never ends. The NAND outputs go idle, any sequence is abandoned, and the erase limits go to 0,
so nothing is armed. The AXI4-Lite registers and the map SRAMs keep their
contents. When ``rst_n`` rises again, the dies get the boot reset.

``axil_rst_n`` alone resets the AXI4-Lite registers and ``irq`` on an
``axil_clk`` edge. The core goes on with any running sequence, and the
events that occur during the reset are lost. Accesses are taken again two
``axil_clk`` clocks after the pin rises.

The interface description, section Resets, gives the effect on every register
and port. While ``test_mode`` is 1, every synchronizer is bypassed and each
pin drives its domain's resets directly.


Power fail
----------

``power_fail`` is asynchronous and active high. It passes a two-stage
synchronizer on ``clk`` and then a second sample, and it counts as high when
two consecutive synchronized samples are high. At the ports, a dump from idle
shows as ``s_axis_tready`` rising on the seventh ``clk`` edge after
``power_fail`` rises, or the eighth when the first edge misses the pin, and up
to four edges later while a MAP_DATA access is being served. The path from
the pin to the synchronizer is bounded at 7.5 ns inside the block.

================================  =========================
Pulse on ``power_fail``           Effect
================================  =========================
shorter than 7.5 ns               never taken
7.5 ns to 22.5 ns                 may be taken
22.5 ns or longer                 always taken
================================  =========================

Hold ``power_fail`` high for at least 22.5 ns when the supply fails. A glitch
shorter than one clock is filtered. A longer glitch that is taken starts a
real dump when any die is armed. The dump cannot be stopped, runs until
``s_axis_tlast`` has been taken, and disarms the vault at its end, so the DRAM
controller must then deliver a whole image and the host must arm again. While
``power_fail`` counts as high, every CONTROL write is ignored and sets
IRQ_STATUS bit 8. The synchronizer is held in reset with the core, so a level
that is already high when ``rst_n`` rises starts nothing, and nothing is armed
after a power cycle in any case.

What the rise finds in flight depends on the running sequence. The block
issues no new command, drops the commands that still wait in the partitions'
queues, lets the commands already started end, and then starts the dump if any
die is armed.

=========  ====================================================================  ===============================
State      In flight when ``power_fail`` rises                                   Dump starts after at most
=========  ====================================================================  ===============================
idle       nothing, or a MAP_DATA access, which completes first                  ``s_axis_tready`` on the 7th
                                                                                 ``clk`` edge (8th if the first
                                                                                 misses), up to 4 more with the
                                                                                 access
scan       the marker read started on each die, and the map bits of the reads    one page read (tR)
           answered are kept
arm        the erase or marker read started on each die, and the marker          one erase or read and one
           program of an erase that fails, if it has started, which moves the    program (max(tBERS, tR) +
           erase limit if it passes                                              tPROG)
restore    the READs of up to two stripes, one on each die of every channel.     two page reads and transfers
           Their bytes are dropped, the beat on offer on ``m_axis`` is           at the restore rate (2 (tR +
           completed, and no beat carries ``m_axis_tlast``. The dump starts      8,640 x 8 / ``CHIEN_ROOTS``
           once the DRAM controller has taken the beat on offer, so keep         clocks)), counted from that
           taking ``m_axis`` beats until ``s_axis_tready`` rises                 beat
dump       the dump itself, which goes on unchanged                              no new dump
=========  ====================================================================  ===============================

Each wait comes on top of the command, status and start cycles around it,
which the testbench measured at up to 98 clocks after a stopped arming
(run 19, with tBERS 3,000, tPROG 1,493 and tR 2,000 clocks).

Your hold-up time must cover the wait in that table for the slowest die
times of your part, and then the dump of the image at the rates in the
specification, section NAND interface. The dump done interrupt (IRQ bit 2)
marks its end.


Power
-----

The block has one supply, VDD at 1.2 V with VSS, on the TopMetal1 straps
described under Pins. On the testbench's sustained workload at the typical
corner the block draws 107.9 mW, of which the top's own cells and SRAMs take
38.6 mW and each partition 17.32 mW (run 19).

You must feed every TopMetal1 strap from horizontal TopMetal2 straps that
cross it. The specification asks for the kit's 75.6 um pitch or a finer one,
and that is the pitch assumed below. The static IR-drop limit is 3% per rail
from those feeds, shared out as 1.5% in the partitions and 1.5% at the top.
The drop in your own grid comes on top of it.

Sign-off feeds each level at the points where the chip's TopMetal2 straps
cross its TopMetal1 pins (run 19). It takes those straps to be the kit's stock
grid: horizontal, 75.6 um apart, VDD at 13.6 um from the die's south edge and
VSS half a pitch above. The partition is fed where that grid crosses it at its
place in the top. Each feed point is an ideal source, so the analysis includes
the drop along TopMetal1 between two feeds but does not model TopMetal2 or the
TopVia2 arrays. The number of feed points on each rail is given below.

=========================  =======  =======
Level                      VDD      VSS
=========================  =======  =======
partition ``nvc_channel``  144      135
top ``tinamou_nvc``        954      951
=========================  =======  =======

The static drop from those feeds in run 19 is given below, and
``make check-ir-drop`` adds the two levels.

=============================  =================  =================  ======
Level                          VDD                VSS                Limit
=============================  =================  =================  ======
partition ``nvc_channel``      0.112% (1.34 mV)   0.128% (1.53 mV)   1.5%
top ``tinamou_nvc``            0.101% (1.21 mV)   0.088% (1.05 mV)   1.5%
both levels added              0.213% (2.55 mV)   0.215% (2.58 mV)   3%
=============================  =================  =================  ======

If your straps cross at other heights on the same pitch, the drop along a
strap between two feeds changes by no more than the current that the strap
draws within one pitch times its resistance. A TopMetal1 strap has
0.0095 ohm/um, so 0.72 ohm over 75.6 um. The most current that any strap draws
within one pitch is 0.37 mA on the partition and 0.32 mA on the top (run 19,
``make check-supply-em``), which gives at most 0.3 mV (0.02%). A feed itself
carries at most 0.56 mA, which you can use to size your TopVia2 arrays. The
bound leaves the sum well under 3%. The current limits of the supply grid are
covered in "Tinamou-NVC reliability", section Supply electromigration.


Scan
----

The block is tested at 20 MHz. In the ``shift`` and ``capture`` modes
``test_mode`` is 1, both clocks run at 50 ns from their pins with their rising
edges aligned, and ``scan_en`` selects shift. Set ``test_mode`` before the
clocks start. While it is 1, every reset comes straight from ``rst_n`` or
``axil_rst_n``, and every clock gate is open. Hold ``test_mode`` at 0 in
mission mode.

===========  =============  ===========
Mode         ``test_mode``  ``scan_en``
===========  =============  ===========
``func``     0              0
``shift``    1              1
``capture``  1              0
===========  =============  ===========

The block has 24 chains on ``scan_in[23:0]`` and ``scan_out[23:0]``, and no
chain changes clock except chain 23.

==========  ==================================================  ================
Bits        Content                                             Flip-flops
==========  ==================================================  ================
4c+3 to 4c  the chains of partition c                           604
16 to 22    the top's ``clk`` flip-flops                        692
23          453 ``clk`` flip-flops, the lockup latch            692
            ``scan_lockup_23``, then 239 ``axil_clk``
            flip-flops
==========  ==================================================  ================

The chains are those of run 19.
Every port has 20 ns of budget in both test modes. The block meets them with
21.1 ns of setup slack at the slow corner and 0.101 ns of hold slack at the fast
corner (run 19).


NAND dies
---------

Each channel drives two dies through the PHY, each die with its own chip enable
and ready/busy line. The block talks to a die in SDR timing mode 0 until it
has reset the die with FFh and set feature address 01h to P1 = 0x22 and P2 to
P4 = 0. This selects NV-DDR2 in timing mode 2 (66 MHz DQS, 133 MT/s, one byte
a clock). The block sets no other feature. The die must support these:

=======================  ===============================================================
Feature                  Requirement
=======================  ===============================================================
data interface           NV-DDR2 timing mode 2, reached by Set Features from SDR mode 0
commands                 FFh, EFh, 70h, 60h-D0h, 80h-10h, 80h-15h (cache program),
                         00h-30h, 05h-E0h (change read column)
status                   RDY (bit 6), ARDY (bit 5), FAILC (bit 1) and FAIL (bit 0)
array                    8,192 blocks, 4 to 128 pages per block, three row bytes
                         (``block << 8 | page``)
page                     at least 8,534 bytes (columns 0 to 8,533 are used)
bad-block marker         column 8,192 of a block's first and last page
program time             tPROG at most 129.6 us for one byte a clock
read time                tR at most 64.8 us for one byte a clock (at 8 Chien roots)
=======================  ===============================================================

With slower parts the channel rate falls to ``min(1, 129.6 us / tPROG)`` of one
byte a clock during a dump and, at 8 Chien roots, ``min(1, 129.6 us / (tR +
64.8 us))`` during a restore. Below 8 roots, and this build has 6, a restore
never reaches one byte a clock: the specification, section NAND interface, Sustained rate, gives its
read fraction. That section tabulates both rates and gives the waits that the
block counts between cycles (tADL, tWHR, tCCS and tRR).
Check those waits against your part's data sheet, because the block does not
wait longer. The block corrects up to 12 bit errors in every 512-byte sector.


Views
-----

``make handoff`` builds the views of both levels into the build folder. The
top's views have the partitions merged in.

=======  ==============================================================================
View     Content
=======  ==============================================================================
GDS      layout, with the partitions merged into the top
LEF      abstract with pins, obstructions and the TopMetal1 supply straps as pins
Liberty  timing model of each mode at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
netlist  Verilog netlist with the scan chains stitched, with and without supply pins
SPEF     parasitics of the routed block, one file for each corner
SDC      constraints for ``func``, ``shift`` and ``capture``
scan     each chain's pins, length, clock and lockup latch
=======  ==============================================================================

The Liberty views carry the block's transition limits, which "Tinamou-NVC
reliability", section Timing at end of life, describes. How they carry the
derates is given under Timing models.


Timing models
-------------

Each level has a Liberty model for each mode and corner, written from its
routed block with the extracted parasitics of that corner. Load the model of
the mode that you time.

===========  =============================  ======================================
Mode         File                           Arcs
===========  =============================  ======================================
``func``     ``LEVEL_CORNER.lib``           resets and ready/busy bounded to their
                                            synchronizers, scan ports on the
                                            flip-flops' scan inputs
``shift``    ``LEVEL_shift_CORNER.lib``     resets straight to every flip-flop,
                                            scan ports at 20 ns
``capture``  ``LEVEL_capture_CORNER.lib``   as ``shift``
===========  =============================  ======================================

LEVEL is ``nvc_channel`` or ``tinamou_nvc``, and CORNER is
``slow_1p08V_125C``, ``typ_1p20V_25C`` or ``fast_1p32V_m40C``. The cell in
every file is named after its level, so a model can be swapped for another
without a change to your netlist. The ``shift`` and ``capture`` models hold
the same arcs, because the kit's scan flip-flops check their data and scan
inputs in either state of the scan enable. They are kept apart so that each
mode has its own file.

Derates
~~~~~~~

Both levels follow one convention, the one by which sign-off times a
hardened block from its Liberty. Sign-off applies the constraints'
``-cell_delay`` derates to a macro's delay arcs and no derate to its check
arcs, because the constraints set no ``-cell_check`` derate.

==============================================  ==========================  =========================
Arcs                                            Derates in the model        You apply
==============================================  ==========================  =========================
clock to output, input to output, clock tree    none                        ``-cell_delay``, late
                                                                            1.134 and early 0.95
setup, hold, recovery, removal, pulse width,    the block's, late 1.134 on  none
period                                          cells and 1.05 on nets,
                                                early 0.95
==============================================  ==========================  =========================

You must time the models with cell derates of at least 1.134 late and at
most 0.95 early, as ``constraints/kit_limits.tcl`` sets them, and you must not
give the models a ``-cell_check`` derate. Clock uncertainty is never in an
arc and stays in your constraints. A delay arc is not derated inside the model
because one table serves both sides at a corner: a late derate in it would
delay the early launch of an output and make hold at the same corner
optimistic.

The late cell derate also covers the wires inside a delay arc, which the
block derates by 1.05 only. This is the largest part of the models'
pessimism.

Inputs and guard
~~~~~~~~~~~~~~~~

Every arc is made 5 ps worse than the block gives it, to cover the error of
the model's tables. Delay arcs are 5 ps longer on the late side and 5 ps
shorter on the early side, and check arcs are 5 ps larger.

An input pin's capacitance is the whole capacitance of its port net, as one
load. The model times its internal net from an ideal ramp at the pin, which
reads the data later than the block does behind a real driver. On the early
side each input therefore gets a smaller capacitance (the first value of its
``capacitance_range``), on which an ``sg13g2_buf_4`` adds the delay that it
adds on the routed net. The late side keeps the whole capacitance. If you
drive an input with another cell, time that port again with the block.

In ``func`` mode the resets, ``power_fail`` and the ready/busy inputs are
bounded by ``set_max_delay -ignore_clock_latency``. A check arc counts from
the clock pin, so the setup checks of these inputs carry the clock insertion
delay of the synchronizers that they reach, and the same bound in your
constraints reads as it does in the block.

Checking the models
~~~~~~~~~~~~~~~~~~~

``make check-handoff`` times each model in every mode at the slow and fast
corners, at every arc: each input against each clock, each output from each
clock and each input to output path, for both edges at the port. The routed
block is timed three times at each mode and corner.

#. With its own constraints. The port budgets count from the clock arrival
   at a register of the block.
#. With the budgets counted from that arrival as a plain number, late for
   the setup side and early for the hold side.
#. With the reader's constraints, which are those of step 2 less, at each
   port and side, the slack that the block's own timing gives it over
   step 2.

The model is timed in a wrapper with the reader's constraints. A model
passes if at no arc it reads more slack than the block with the reader's
constraints, and at no arc more than 100 ps less. The reader's constraints
must give the block no more slack than its own constraints do at any arc.
Slacks are compared to 0.2 ps, the rounding of the reports.

The difference between steps 1 and 2 is the clock reconvergence credit. The
block's timer credits a path with the clock path that its register shares
with the reference register, and a model has no registers to share. At
``s_axil_rdata`` that path is the 24 buffers of the ``axil_clk`` matching
chain and the first two stages of the tree, 0.618 ns at the slow corner
(run 19). Without the credit the block itself would miss hold at 42 arcs of
22 ports, the worst ``s_axil_bresp[0]`` by 0.143 ns and ``s_axil_rdata[3]``
by 0.063 ns; run 14's models, written without it, showed hold misses down to
-0.164 ns. With the credit the model reads 0.548 ns at ``s_axil_rdata[3]``,
and the block 0.555 ns.

The 100 ps bound is made up as follows. The guard is 5.7 ps after the late
cell derate. The late cell derate on the wires inside a delay arc exceeds the
block's by 0.084 times their delay, and the longest wire delay in any delay
arc is 1.07 ns at the slow corner (from the clock pin through the clock tree
and ``u_channel3`` to ``scan_out[14]`` on the west edge), which gives 90 ps.
The two add up to 96 ps. The wire delay was measured on the layouts of run
17, whose models read at most 97.1 ps, and was not measured again on those
of run 19, whose models read at most 88.6 ps, at ``scan_out[21]``. On the
late side of an input the ideal ramp gives up to 46 ps, and so does the
insertion that a bounded input carries, since it includes the delay of the
clock port's driving cell. The early side of every arc stays within 31 ps.
On the layouts of run 19 the bound leaves 11 ps. A longer wire from a
partition's scan output to the west edge can break it, and the bound must
then be derived again, not widened without a reason.

The table gives the model's pessimism on the released layouts (run 19), the
block's slack less the model's
with the reader's constraints, from its least to its largest in each group of
arcs (ps). The ``shift`` and ``capture`` figures agree within 0.1 ps, and
the table gives those of ``shift``.

===============  ============  ======  ===========  ===========  ============  ============
Level            Mode          Corner  Input setup  Input hold   Output setup  Output hold
===============  ============  ======  ===========  ===========  ============  ============
``nvc_channel``  ``func``      slow    3.2 to 72.2  7.2 to 11.6  13.8 to 20.1  2.8 to 5.6
``nvc_channel``  ``func``      fast    3.7 to 33.5  6.5 to 8.4   12.6 to 18.4  3.5 to 4.7
``nvc_channel``  test modes    slow    3.2 to 12.4  7.2 to 11.6  13.8 to 20.2  2.8 to 5.6
``nvc_channel``  test modes    fast    3.7 to 9.6   6.5 to 8.5   12.5 to 18.4  3.5 to 4.7
``tinamou_nvc``  ``func``      slow    1.0 to 79.5  5.6 to 21.0  15.2 to 88.6  3.8 to 11.1
``tinamou_nvc``  ``func``      fast    1.9 to 34.0  5.3 to 15.9  12.6 to 78.1  1.4 to 6.7
``tinamou_nvc``  test modes    slow    1.0 to 22.4  4.7 to 21.0  15.2 to 88.6  3.8 to 11.1
``tinamou_nvc``  test modes    fast    1.9 to 17.2  4.9 to 15.9  12.6 to 78.1  1.4 to 6.7
===============  ============  ======  ===========  ===========  ============  ============

Against the block's own constraints the models read at most 88.6 ps less
slack, at ``scan_out[21]``. The reports stand in ``reports/`` beside the
views, one for each level, mode and corner. ``make check-handoff-bad-inputs``
gives the check a model with a setup check 0.5 ns too small, one with a hold
check 30 ps too small and one with an output arc 0.2 ns too slow, and expects
it to fail on each.
