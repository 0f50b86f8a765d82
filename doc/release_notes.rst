Tinamou-NVC release notes
=========================

Tinamou-NVC is the power-loss vault controller of a flash-backed DRAM module,
delivered as one hard block on IHP SG13G2 for a 133 MHz core clock and a
15-year grade at 125 C junction. On power failure it streams the DRAM image
from a 64-bit AXI4-Stream to four NAND channels of two dies each, protects
every 512-byte sector with a BCH code that corrects 12 bits, and skips bad
blocks. At boot it reads the image back, corrects it and streams it out. The
block is a top, ``tinamou_nvc``, with four copies of one channel partition,
``nvc_channel``, merged in.

These notes describe the hand-off of the layouts built by the scripts of
``0ddd21d`` from the RTL of ``d59d8e7``, run 14. It is not release 1.0.


Release status
--------------

Each level had a recorded run and then a run with the sign-off command's
release bars. The top's recorded run held every check but DRC; its release
run judges DRC by the kit's main rules, since a release of a design of over
10,000 cells leaves the extra rules out. Later commits change only documents
and the list of open items.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Level
     - Whole run with record
     - Release bars (``--release``)
   * - ``nvc_channel``
     - SIGNOFF PASS, 29 checks (``bc8430b``)
     - SIGNOFF PASS, 30 checks (``0ddd21d``)
   * - ``tinamou_nvc``
     - every check but DRC: 28 pass, the outline goal open (``0ddd21d``)
     - SIGNOFF FAIL: 30 checks pass, DRC by the main rules among them (1,314 s); the open outline goal fails (``8a18970``)

A release needs nothing open, and the top's outline goal is open: its die is
6,265,907 um2 (5,600.16 x 1,118.88 um) against a limit of 5,400,000 um2. Global
routing overflowed the 5.38 mm2 outline in every floorplan tried, and a
5.82 mm2 one by 28,887 tracks, east of the solver under channel 2's maps (run
records 11 and 14). The top is therefore not signed off, and this commit is
not named 1.0. Nothing else is open.


Figures against the targets
---------------------------

Setup is timed at ``slow_1p08V_125C`` with 5% OCV on cells and nets, an 8%
end-of-life derate on cell delays and 0.25 ns of uncertainty, hold at every
corner with 0.05 ns. Every figure comes from run 14: the partition's whole
sign-off run, the top's recorded run, and the project's own checks on the
same layouts.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - Target
     - Limit
     - ``nvc_channel``
     - ``tinamou_nvc``
   * - Setup, func mode, slow / typical / fast
     - 0 ns
     - +0.288 / +0.830 / +1.134 ns
     - +0.139 / +1.615 / +2.407 ns
   * - Setup, shift and capture modes, slow
     - 0 ns
     - +24.971 ns
     - +22.016 ns
   * - Hold, every mode, slow / typical / fast
     - 0 ns
     - +0.248 / +0.148 / +0.092 ns
     - +0.219 / +0.115 / +0.043 ns
   * - Flat skew of ``clk`` across both levels, slow / fast
     - 0.6 ns
     - (both levels together)
     - 0.432 / 0.176 ns
   * - Transition, data / clock
     - 0.8 / 0.4 ns
     - 0.640 ns data, 97 ps clock
     - 0.721 ns data, 105 ps clock
   * - Clock trunks on Metal4 and Metal5 at double width
     - no wire off
     - 187 trunks, 23.9 mm, none off
     - 326 trunks, 62.0 mm, none off
   * - Static IR drop of each level
     - 1.5%
     - 0.057% / 0.088% (VDD / VSS)
     - 0.079% / 0.058%
   * - Static IR drop, both levels added, VDD / VSS
     - 3%
     - (both levels together)
     - 0.136% / 0.146%
   * - Dump, interval between codeword starts
     - 532 clocks
     - 532 clocks, 132.9 MB/s a channel
     - (partition figure)
   * - Restore, interval between codeword starts at 6 roots
     - 532 clocks scaled to 8 roots
     - 709 clocks (531.75 at 8 roots), 100.5 MB/s a channel
     - (partition figure)
   * - Cells, synthesized / placed
     - 28,000 / 68,000
     - 14,348 / 18,111
     - 35,226 / 49,593 (the top's own)
   * - Die area
     - 880,000 / 5,400,000 um2
     - 841,049 um2 (1,229.28 x 684.18 um)
     - 6,265,907 um2 (5,600.16 x 1,118.88 um), open
   * - Utilization after the ECO
     - 52% at start
     - 60.4% of the core, SRAMs included
     - 73.0% of the core, macros included
   * - Power on the workload, typical corner
     - none
     - 17.03 mW
     - 37.4 mW of its own, 105.6 mW with the partitions
   * - Coverage of lines and branches
     - 90%
     - 97.9% and 97.4%
     - 97.4% and 95.2%
   * - Mutants caught, all / control
     - 85% / 70%
     - 86.7% / 95%
     - 86.7% / 85%

The restore rate at 6 Chien roots a clock is the partition's own limit (the
search takes ceil(4,256 / 6) clocks a sector). The whole block draws
105.6 mW on the workload, the four partitions and the top together.


Views
-----

``make handoff`` builds the views from the final databases into
``build/handoff/``, for the top with the partitions merged and for the
partition alone, and ``make check-handoff`` checks them. The committed
``handoff/MANIFEST.txt`` lists every file with its size and SHA-256.

=========================  ==================================================================
View                       Content
=========================  ==================================================================
GDS                        layout; the top with its partitions and SRAMs merged
LEF                        abstract with signal pins, obstructions by layer and the
                           TopMetal1 supply straps as pins; TopMetal2 is left free
Liberty                    timing models at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
                           ``fast_1p32V_m40C``, each written alone from the extracted block
Netlists                   one with supply pins for LVS, one without for simulation, with
                           the scan chains stitched
SPEF                       one for each corner
SDC                        ``func``, ``shift`` and ``capture``
DEF                        the final layout
Scan description           each chain's pins, length, clock and lockup latches, and the
                           ``test_mode`` and ``scan_en`` values of each mode
=========================  ==================================================================

The checks hold the Liberty's pins against the LEF and the netlist at every
corner, time the top's model against the routed block's own port timing at
the slow and fast corners (within 40 ps), and read the GDS back. Each check
fails on a bad input (``make check-bad-inputs``).


Not checked
-----------

- Electromigration of signal and clock wires. The kit gives no limits for
  currents that change direction. Supply currents are checked against the
  technology LEF's limits, which hold at 105 C for 11 years; the kit gives no
  way to carry them to 125 C and 15 years.
- Dynamic IR drop.
- Hot carriers, bias temperature instability and oxide wear-out. The kit gives
  no data, so the 8% end-of-life derate is the specification's figure, not the
  kit's.
- The hand-off netlists were not simulated or compared by LVS on their own;
  sign-off's gate-level runs and LVS read the flow's final netlist and GDS,
  from which they are written.
- The pins of the LEF were not compared with the GDS's labels.
- The kit's extra DRC rules on the top. A release of over 10,000 cells leaves
  them out, and the run that holds them on layout 18 had ended five of its six
  extra decks with no marker when these notes were written; the sixth had run
  for over three hours. The partition passes them in its whole run.


Known limits
------------

- The die misses its outline goal by 16%.
- The edges of ``clk`` and ``axil_clk`` must be aligned within 0.05 ns at the
  block's pins, the hold uncertainty that the constraints reserve.
- The top's Liberty model gives each input its port net's whole capacitance
  as one load, so it reads hold up to 30 ps better than the routed block at
  the AXI4-Lite and scan inputs. Keep that margin at those ports.
- The model cannot carry the clock reconvergence credit that the routed block
  takes on the ``axil_clk`` matching chain, so timed against the block's own
  port budgets it shows hold misses at ``s_axil_rdata`` (down to -0.164 ns at
  the slow corner) that the block does not have.
- The model's output arcs carry no derates. Apply the block's 5% OCV and 8%
  aging to them, or the outputs read about 0.3 ns optimistic at the slow
  corner.
- Restore runs at 100.5 MB/s a channel at 6 Chien roots, against 133 MB/s for
  dump.
