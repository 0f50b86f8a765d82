Tinamou-NVC release notes: release 1.1
======================================

Tinamou-NVC is the power-loss vault controller of a flash-backed DRAM module,
delivered as one hard block on IHP SG13G2 for a 133 MHz core clock and a
15-year grade at 125 C junction. On power failure it streams the DRAM image
from a 64-bit AXI4-Stream to four NAND channels of two dies each, protects
every 512-byte sector with a BCH code that corrects 12 bits, and skips bad
blocks. At boot it reads the image back, corrects it and streams it out. The
block is a top, ``tinamou_nvc``, with four copies of one channel partition,
``nvc_channel``, merged in.

These notes describe release 1.1, commit ``081b785`` (tagged ``v1.1``): the
layouts of run 19, built from the RTL of ``42dcf9e`` on the specification's
5.38 mm2 outline, and the hand-off views built from them. ``make signoff`` on
a clean checkout of that commit rebuilds both levels and signs them off with
the release bars (run 20).


Changes from release 1.0
------------------------

Release 1.1 mends five faults of release 1.0. Replace every 1.0 block with
it, because each fault can lose the saved image or the bad-block
information.

=====================================================  ==========================================================
Behaviour in release 1.0                               Behaviour in release 1.1
=====================================================  ==========================================================
A ``power_fail`` that counted as high in the clock in  The dump starts whenever ``power_fail`` counts as high and
which a stopped scan, arming or restore ended started  a die is armed, at the end of every stopped sequence too.
no dump.
After a stop, the commands that waited in a            Each partition drops its waiting commands at a stop
partition's queue still ran, so a dump could start     (``cmd_cancel``, closing response op 7). The dump starts
up to 46% later than the power-fail table gave.        within the table's wait, given in the integration notes.
A block whose marker program failed was used out of    A failed marker on page 0 is programmed again on the last
order after the next scan, and the image was lost on   page. A block that keeps no marker ends its die's walk
its die.                                               below it, and ERASE_LIMIT shows where.
A MAP_DATA write below an armed die's erase limit      Such a write responds SLVERR and has no effect. To change
responded OKAY and changed the dump's block order      an armed word, arm with ARM_BLOCKS at 0 first.
without a marker.
A dump started while a MAP_DATA write was served       The dump waits for the access, up to four clocks.
could walk the map from before the write.
An AXI4-Lite reset alone during a MAP_DATA write       The word written is the old one or the new one.
could write 0 into the map word.
=====================================================  ==========================================================

The partition gains one input, ``cmd_cancel``, and its MARK_BAD command now
programs the page that ``cmd_row`` gives. The top's pins keep their names and
edges, but several groups on the north edge moved (the pin table in the
integration notes).


Release status
--------------

Each level had a whole run with record on the layouts of ``1ccc7b9`` (run
19), whose figures ``081b785`` records, the top's
with every DRC deck of the kit, and a run with the sign-off command's release
bars on a clean checkout of ``081b785`` (run 20), whose build gave the same
layouts byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Level
     - Whole run with record
     - Release bars (``--release``)
   * - ``nvc_channel``
     - SIGNOFF PASS, 29 checks (run 19)
     - SIGNOFF PASS, 29 checks (run 20)
   * - ``tinamou_nvc``
     - SIGNOFF PASS, 30 checks, with every DRC deck of the kit,
       the extra rules included (run 19; the slowest deck 2,240 s)
     - SIGNOFF PASS, 30 checks (run 20); the kit's extra DRC
       rules are left out of a release of over 10,000 cells, and run 19
       ran them

Nothing is open at either level: the outline goal is met, 5,381,601 um2
(5,196.00 x 1,035.72 um) against 5,400,000 um2, and ``signoff/pending`` is
empty. ``make signoff`` on a clean checkout of ``081b785``, with ``build/``
linked to an empty folder, took 35 min 4 s and reproduced both verdicts
and every project check (run 20).


Figures against the targets
---------------------------

Setup is timed at ``slow_1p08V_125C`` with 5% OCV on cells and nets, an 8%
end-of-life derate on cell delays and 0.25 ns of uncertainty, hold at every
corner with 0.05 ns. Every figure comes from run 19: the partition's and the
top's whole sign-off runs, and the project's own checks on the same layouts.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - Target
     - Limit
     - ``nvc_channel``
     - ``tinamou_nvc``
   * - Setup, func mode, slow / typical / fast
     - 0 ns
     - +0.178 / +0.755 / +1.086 ns
     - +0.150 / +1.772 / +2.563 ns
   * - Setup, shift and capture modes, slow
     - 0 ns
     - +25.037 ns
     - +21.090 ns
   * - Hold, every mode, slow / typical / fast
     - 0 ns
     - +0.292 / +0.161 / +0.095 ns
     - +0.324 / +0.185 / +0.101 ns
   * - Flat skew of ``clk`` across both levels, slow / fast
     - 0.6 ns
     - (both levels together)
     - 0.556 / 0.307 ns
   * - Flat setup and hold across both levels, slow / fast
     - 0 ns
     - (both levels together)
     - setup +0.008 ns (+0.005 ns with the merged coupling); hold +0.298 /
       +0.099 ns
   * - Transition, data / clock
     - 0.8 / 0.4 ns
     - 0.653 ns data, 125 ps clock
     - 0.741 ns data, 114 ps clock
   * - Clock trunks on Metal4 and Metal5 at double width
     - no wire off
     - 216 trunks, 26.9 mm, none off
     - 420 trunks, 56.1 mm, none off
   * - Static IR drop of each level, VDD / VSS
     - 1.5%
     - 0.112% / 0.128%
     - 0.101% / 0.088%
   * - Static IR drop, both levels added, VDD / VSS
     - 3%
     - (both levels together)
     - 0.213% / 0.215%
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
     - 14,333 / 17,972
     - 36,079 / 52,347 (the top's own)
   * - Die area
     - 880,000 / 5,400,000 um2
     - 841,049 um2 (1,229.28 x 684.18 um)
     - 5,381,601 um2 (5,196.00 x 1,035.72 um)
   * - Utilization after the ECO
     - 52% at start
     - 60.4% of the core, SRAMs included
     - 85.7% of the core, macros included
   * - Power on the workload, typical corner
     - none
     - 17.32 mW
     - 38.6 mW of its own, 107.9 mW with the partitions
   * - Coverage of lines and branches
     - 90%
     - 97.9% and 97.4%
     - 97.6% and 95.5%
   * - Mutants caught, all / control
     - 85% / 70%
     - 86.7% / 95%
     - 90% / 85%

The restore rate at 6 Chien roots a clock is the partition's own limit (the
search takes ceil(4,252 / 6) = 709 clocks a sector). The whole block draws
107.9 mW on the workload, the four partitions and the top together.


Views
-----

``make handoff`` builds the views from the final databases into
``build/handoff/``, for the top with the partitions merged and for the
partition alone, and ``make check-handoff`` checks them. The committed
``handoff/MANIFEST.txt`` lists every file with its size and SHA-256: 42
files, 657.7 MB. Rebuilt on a clean checkout of ``081b785``, 40 of them are
byte for byte those listed, and the two GDS files differ only in their
stream dates (run 20).

=========================  ==================================================================
View                       Content
=========================  ==================================================================
GDS                        layout; the top with its partitions and SRAMs merged
LEF                        abstract with signal pins, obstructions by layer and the
                           TopMetal1 supply straps as pins; TopMetal2 is left free
Liberty                    timing models of each mode (``func``, ``shift``, ``capture``) at
                           ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``,
                           each written alone from the extracted block
Netlists                   one with supply pins for LVS, one without for simulation, with
                           the scan chains stitched
SPEF                       one for each corner
SDC                        ``func``, ``shift`` and ``capture``
DEF                        the final layout
Scan description           each chain's pins, length, clock and lockup latches, and the
                           ``test_mode`` and ``scan_en`` values of each mode
=========================  ==================================================================

``make check-handoff`` times every model against the routed block under the
same reader constraints, at every port and arc, in every mode, at the slow
and fast corners. No model is optimistic at any arc, and none is more than
88.6 ps pessimistic (the top's ``scan_out[21]`` in the func and test modes at the slow
corner), within the bound of 100 ps that "Tinamou-NVC integration
notes", section Timing models, derives with the derate convention that you
must follow. ``make check-views`` compares both netlists with the layout
database (instances, cells, nets and pins), the pins of the LEF, every
Liberty model and both netlists by name and direction, every LEF pin with a
label of the GDS, and each scan chain of the description with the chain
traced in the netlist, and it runs the testbench's workload on the top's
netlist with the partition's netlist in its four instances. Each check fails
on a bad input (``make check-bad-inputs``).


Not checked
-----------

- Electromigration of signal and clock wires. The kit gives no limits for
  currents that change direction; their average and RMS currents are given in
  "Tinamou-NVC reliability", section Clock and signal wire currents. Supply
  currents are held to the technology LEF's limits carried to 15 years at
  125 C by Black's equation, with parameters from published ranges because
  the kit gives none (worst 0.837 of the carried limit, a Metal1 rail of the partition).
- Dynamic IR drop.
- Hot carriers, bias temperature instability and oxide wear-out. The kit gives
  no data, so the 8% end-of-life derate is the specification's figure, not the
  kit's.
- The hand-off netlists are compared with the layout database from which
  they are written, not with the GDS by LVS of their own; sign-off's LVS reads
  the flow's final netlist and GDS. Their gate-level run has no timing.
- The kit's extra DRC rules on the top are left out of a release of over
  10,000 cells. Run 19 ran them in the top's whole run on these layouts,
  and every part ended with no marker, the slowest after 2,240 s.
  The partition passes them in its whole run.


Known limits
------------

- ``axil_clk`` reaches the register file before ``clk`` (at the slow
  corner its flip-flops there at 4.06 to 4.08 ns, those of ``clk`` at 4.66
  to 4.85 ns, late arrivals). The ``axil_clk`` tree is matched to ``clk`` on
  placement estimates after the clock tree; the routes and the clock
  balance after global routing then make ``clk`` later. Every crossing
  meets setup and hold with slack of its own (at least 0.307 ns and
  0.783 ns, run 19), but the match that the clock plan describes no longer
  holds on the routed layout.
- Flat timing across both levels meets setup by 8 ps, 5 ps with the merged
  coupling, and the flat skew is 0.556 ns against 0.6 ns. The partition's
  clock tree is 0.35 ns deeper than in release 1.0, for a reason that was
  not traced (run 19).
- The edges of ``clk`` and ``axil_clk`` must be aligned within 0.05 ns at the
  block's pins, the hold uncertainty that the constraints reserve.
- The models' early input capacitance is matched to an ``sg13g2_buf_4``
  driver. Time a port that another cell drives against the block again.
- The models are timed with the reader constraints that give each port the
  clock reconvergence credit of the block's own timing (0.618 ns at
  ``s_axil_rdata`` at the slow corner). Those constraints are derived in the
  integration notes and are not handed off as a view.
- Restore runs at 100.5 MB/s a channel at 6 Chien roots, against 133 MB/s for
  dump.
