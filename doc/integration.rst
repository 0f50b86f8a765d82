Tinamou-NVC integration notes
=============================

Tinamou-NVC is delivered as one hard block, ``tinamou_nvc``, with its four
channel partitions merged in. It sits between the DRAM controller on its north
side and the NAND PHY row on its south side, and it is planned at
5,991.36 x 1,198.26 um. The specification gives its function, floorplan and clocking,
and the interface description gives its ports and registers.


Views
-----

The Makefile builds these views for the top and for the partition.

=======  ==============================================================================
View     Content
=======  ==============================================================================
GDS      layout, with the partitions merged into the top
LEF      abstract with pins, blockages and the TopMetal1 supply straps
Liberty  timing model at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
netlist  Verilog netlist with the scan chains stitched
SPEF     parasitics of the routed block, one file for each corner
SDC      constraints for ``func``, ``shift`` and ``capture``
=======  ==============================================================================

The block's setup timing includes 5% OCV, an 8% late aging derate on cell
delays and 0.25 ns of uncertainty, and its hold timing 50 ps of uncertainty. Data nets are held to 0.8 ns
of transition and clock nets to 0.4 ns.


Pins
----

=====  ====  ==============================================================================================================================================
Edge   Pins  Content
=====  ====  ==============================================================================================================================================
north  134   ``s_axis_*`` and ``m_axis_*``, within the middle 1,270 um
south  112   ``ch0_*`` to ``ch3_*``, 28 pins each, channel 0 at the west end and each channel within its own quarter
west   154   ``s_axil_*``, ``irq``, ``power_fail``, ``clk``, ``axil_clk``, ``rst_n``, ``axil_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
east   0
=====  ====  ==============================================================================================================================================

The block's own constraints assume that each input is driven by an
``sg13g2_buf_4`` and that each output drives 20 fF. The chip must meet these
budgets outside the block, against the mean clock arrival:

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Ports
     - ``func``
     - ``shift`` and ``capture``
   * - ``s_axis_*``, ``m_axis_*``
     - 3.0 ns each way
     - 20 ns (40% of 50 ns)
   * - ``chN_*``, except ``chN_rb_n``
     - 3.4 ns each way
     - 20 ns
   * - ``s_axil_*``, ``irq``
     - 8.0 ns each way
     - 20 ns
   * - ``scan_in``, ``scan_out``
     - not used
     - 20 ns
   * - ``test_mode``, ``scan_en``
     - held at 0
     - 20 ns
   * - ``power_fail``, ``chN_rb_n``, ``rst_n``, ``axil_rst_n``
     - asynchronous
     - 20 ns


Power
-----

The supply pins are the vertical TopMetal1 straps, in VDD and VSS pairs on a
78 um pitch, the first pair 54 um from the west edge (60 pairs in all). The block
routes up to TopMetal1 and leaves TopMetal2 to the chip. You must join every
TopMetal1 strap from horizontal TopMetal2 straps. Sign-off of the block takes
them on the kit's 75.6 um pitch, so use that pitch or a finer one.

The block's static IR-drop limit of 3% per rail is measured from those TopMetal2
crossings, 1.5% in the partitions and 1.5% at the top. The drop in the chip's own
grid comes on top of it.


Clocks
------

``clk`` runs at 133 MHz (7.5 ns) and ``axil_clk`` at 66.7 MHz (15 ns). You must
divide ``axil_clk`` from ``clk`` outside the block, with its rising edges aligned
to those of ``clk`` at the pins. The block times the crossing between them as
synchronous and builds the ``axil_clk`` tree to the ``clk`` tree's insertion
delay at the register file. The skew between the two pins therefore belongs to
the chip's clock budget and must be checked in the chip's own timing. The
insertion delays are in the Liberty views. In ``shift`` and ``capture`` both
clocks run at 50 ns (20 MHz) from their pins.


Scan
----

The block has 24 chains on ``scan_in[23:0]`` and ``scan_out[23:0]``. Bits 4c+3 to
4c run through partition c, bits 22 to 16 through the top's ``clk`` flip-flops,
and bit 23 through more ``clk`` flip-flops, a lockup latch and the ``axil_clk``
flip-flops. No chain is longer than 700
flip-flops.

=============  =============  ===========  ==================================
Mode           ``test_mode``  ``scan_en``  Clocks
=============  =============  ===========  ==================================
``func``       0              0            ``clk`` 7.5 ns, ``axil_clk`` 15 ns
``shift``      1              1            both 50 ns
``capture`` 1                 0            both 50 ns
=============  =============  ===========  ==================================

Hold ``test_mode`` at 0 in mission mode. While it is 1, every flip-flop's reset
comes straight from ``rst_n`` or ``axil_rst_n``, and every clock gate is open.


Asynchronous inputs
-------------------

``power_fail`` is taken through a two-stage synchronizer and counts as high when
two consecutive samples on ``clk`` are high. A pulse shorter than 7.5 ns is
never taken, and one of 22.5 ns or more always is. A dump, once started, runs to
``s_axis_tlast`` and cannot be stopped, so you must keep the supply up until the
dump done interrupt or for the time that your image needs at the rates in the
specification, section NAND interface.

``chN_rb_n`` carries each die's ready/busy level from the PHY and is taken
through a two-stage synchronizer.

``rst_n`` and ``axil_rst_n`` are asserted asynchronously and released through a
synchronizer in each domain. Keep each one low for at least two cycles of its
clock with the clock running. Each reset may be used alone, and the interface
description, section Resets, says what each does.

Every path from an asynchronous input to its synchronizer is bounded at 7.5 ns
inside the block.
