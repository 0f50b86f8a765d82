Tinamou-NVC design review
=========================

The plan was reviewed against the requirements before any design work. The
review worked concrete cases through ordinary operation, through limits, errors
and mode changes, and through the budgets, and it reported only faults that it
could show. No requirement was eased. Each finding below gives the failing case,
its severity, the fix now in the specification and the test or run that covers
it. The covering tests are named as the testbench and the flow will run them,
and each is marked as planned until its result is recorded, with the
commit that it ran on. Findings R14 to R19 come from a second review of the
plan, made by reading alone after the first full pass. R15 did not hold,
because the specification already had the rule, and its test was added all
the same.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Codeword 15 covered column 8,192, the factory marker
       (15 x 532 = 7,980, so the marker was its byte 212). An all-zero image then
       marked every written block bad at the next scan, and a factory-bad block
       could read as good and be erased.
     - Column 8,192 is never programmed, and codeword 15 is split around it. The
       field area moves to column 8,513. The scan reads the marker of the first
       and the last page.
     - bench run ``test=factory_bad``, with factory-bad blocks, an all-zero image
       and a scan after it, the map equal to the factory map (passes at ``e64e2a7``)
   * - R2
     - serious
     - A program failure on page 10 marked the block bad. The next scan skipped
       the block, so its good pages 0 to 9 were lost and the channel fell one
       block out of step with the others.
     - During a dump the block keeps its place. The page is counted and
       reported, and the block is erased again, or retired, only at the next
       arming.
     - bench run ``test=program_fail``, with a failure in mid-dump and a restore
       after it, every other page intact and the lost page reported (passes at
       ``e64e2a7``)
   * - R3
     - serious
     - ``power_fail`` during arming sent the dump into blocks not yet erased.
       Their programs failed and were retired one by one, while the old image
       was already half erased.
     - Arming keeps an erase limit for each die, and a dump uses only blocks
       below it. With nothing armed, a dump leaves the NAND untouched.
     - bench run ``test=power_fail``, with ``power_fail`` during arming, during
       a restore and as a glitch (passes at ``e64e2a7``)
   * - R4
     - serious
     - Two dies that alternate a page each cannot keep one byte a clock once the
       program time exceeds one page transfer (64.8 us). At 200 us a channel
       moved 62 MB/s instead of 133, and lane striping stalled all four.
     - Cache program on both dies, which keeps one byte a clock while the
       program time is at most 129.6 us and, at 8 Chien roots, the read time at
       most 64.8 us. The specification tabulates the rate for slower parts and
       gives the read fraction below 8 roots, and the NAND model states the
       times that it uses.
     - bench run ``test=workload``, with the model's times printed beside the
       throughput figures (passes at ``e64e2a7``: 532 clocks a codeword on the
       dump, 709 at 6 roots on the restore, model times tPROG 100 us and tR
       25 us)
   * - R5
     - serious
     - The record has no code of its own. The majority of its three copies is
       wrong on about one page in 750 at the raw error rate of 12 errors in
       4,256 bits.
     - The majority is compared with the record that the restore expects, and
       a mismatch is reported and does not stop the restore. The first fix also
       let any copy within three bits confirm the page, which R17 withdrew.
     - bench run ``test=record_errors``, with errors in one, two and three
       copies of the record (passes at ``e64e2a7``)
   * - R6
     - serious
     - The record came after the codewords, so 15 sectors had left before their
       page was confirmed. At the end of the image a whole stripe of erased
       0xFF was streamed before the end was seen.
     - The field area is read first. The restore stops at the page flagged last
       or at the host's length.
     - bench run ``test=restore_length``, ending on the last page and on a
       length set in mid-page (passes at ``e64e2a7``)
   * - R7
     - serious
     - At 8 roots the Chien search is busy in every clock of a sector. A locator
       that came back after 37 clocks overwrote the previous sector's locator,
       whose search had been held back 120 clocks by contention, and 63 bytes
       were corrupted.
     - A locator holding register in each partition. A search starts at the
       later of its locator's arrival and the end of the search before it.
     - bench run ``test=contention``, with all four channels asking the solver
       in the same clock, sector after sector (passes at ``e64e2a7``)
   * - R8
     - serious
     - The solver (26 multipliers and about 700 flip-flops, about 175,000 um2 of
       cells) did not fit a 600 x 290 um centre between the map SRAMs.
     - The maps stand four at each end, which leaves about 1,270 um of the north
       edge for the centre, and the solver may spill into the bands under the
       nearest maps.
     - the top's placement and routing (run 02 at ``e599475``: 176,449 um2 of
       solver cells in a 1,071.8 x 253.3 um fence; run 07 at ``15dbcf3``: 176,224
       um2 in 908.6 x 430.9 um, global route 0.2% of the die over capacity with
       free tracks everywhere, no router violation, setup +0.207 ns)
   * - R9
     - serious
     - Balancing the clock tree at the partitions' clock pins left each
       partition's own insertion delay (about 1.2 ns) as skew against the top's
       leaves (about 0.25 ns).
     - The tree is balanced at the flip-flops, using each partition's insertion
       delay from its timing view. The partition's clock pin is in the east
       column, away from the SRAM strip, and skew is measured flat.
     - ``make check-flat-timing`` on the routed levels (run 07 at ``15dbcf3``:
       0.609 ns at the slow corner, 9 ps over, and 0.225 ns at the fast corner;
       listed open)
   * - R10
     - minor
     - The contention wait of 81 clocks assumed 27 clocks a solve, but a solve
       holds the solver for 32 clocks.
     - The wait is 96 clocks and the buffer peak 667 bytes.
     - bench run ``test=contention``, which records the largest buffer fill
       (passes at ``e64e2a7``: 655 of 1,024 bytes)
   * - R11
     - minor
     - At 5, 6 or 7 roots the Chien search resolves a fraction of a byte a
       clock, which the correction unit cannot take byte by byte.
     - ceil(4,252 / ``CHIEN_ROOTS``) clocks a sector (the 4 pad positions
       hold no error and are not searched) and a bit-to-byte realignment
       stage.
     - unit test of the Chien search and correction at each value from 4 to 8
       roots (``make unit-test``, passes at 4, 5, 6, 7 and 8)
   * - R12
     - minor
     - One top grid continues into all four partitions only if the partition
       pitch (1,170 um) is a whole number of TopMetal1 strap pitches, and 75.6 um
       is not.
     - The strap pitch is 78.08 um, and 15 of them make the partition pitch
       of 1,171.2 um, a whole number of 0.48 um tracks.
     - the floorplan check, and the grid check of the top's whole sign-off
       run (run 09)
   * - R13
     - minor
     - A dump that ended in mid-page was restored with the padding of its last
       page.
     - The restore stops at the host's length.
     - bench run ``test=restore_length`` (passes at ``e64e2a7``)
   * - R14
     - serious
     - Dies power up in the SDR interface and enter NV-DDR2 only after Set
       Features, sent in SDR. The sequencer never sent it, so the boot scan, dump
       and restore would have failed on real dies, while a NAND model that
       started in NV-DDR2 passed every test.
     - After the boot reset, each die gets Set Features (timing mode 2,
       NV-DDR2) in 16-clock SDR cycles before any DQS transfer. The NAND model
       starts in SDR, checks the mode-0 timing and rejects DQS transfers before
       the switch.
     - every bench run, through the NAND model's checks of the SDR cycles
       and the switch (passes at ``2ae0034``; the sequencer of ``3c02d8b``
       fails the workload run on the model's SDR write-pulse check)
   * - R15
     - none
     - A bad-block marker has no code. With 0.28% of bits wrong, about 4% of
       good blocks show a marker other than 0xFF, and a rule of "anything but
       0xFF is bad" would shift the rest of a die's restore by a block.
     - Already in the plan: a marker is bad only with four or more bits at 0,
       and markers are written as 0x00.
     - bench run ``test=factory_bad``, whose marker reads lose one to three
       bits of good markers and gain one to four on bad ones (passes at
       ``2ae0034``)
   * - R16
     - serious
     - NV-DDR2 moves bytes in pairs and needs even column addresses, but the
       field area was read from column 8,513. A die that ignores the low bit
       returns every copy a byte late, and no page is confirmed.
     - Every column address and transfer length is even. The field area is read
       from column 8,512 with the first byte dropped, the page read ends at
       column 8,513, and markers and status take two bytes. The NAND model
       rejects odd columns and odd lengths.
     - every bench run, through the NAND model's checks of columns and
       lengths (passes at ``2ae0034``)
   * - R17
     - serious
     - A page left by an earlier dump differs from the expected record in AGE
       alone, one bit from it in the usual case, so the three-bit allowance
       confirmed stale pages and returned old data without an error.
     - A page is confirmed only when the majority equals the expected record
       exactly. A sound page is then reported about once in 750 pages at the
       raw error rate that the code is sized for.
     - bench run ``test=record_errors`` with a stale page of the previous AGE,
       and the reference model's self-test of the vote (both pass at
       ``2ae0034``)
   * - R18
     - serious
     - A reset of one domain alone cleared that domain's registers at once,
       through their reset pins, while the other domain sampled them, with no
       timing check on the change.
     - Each reset synchronizer asserts as well as releases its reset on its own
       clock, so the change reaches the other domain as a timed synchronous
       path, and recovery and removal are checked at every reset pin.
     - the sign-off command's recovery, removal and crossing checks, and bench
       run ``test=resets``, which checks that a reset pin alone waits for its
       clock (pass in the partition's whole run 08 at ``2ae0034``)
   * - R19
     - serious
     - A block that the host set bad got no NAND marker, so the next scan after
       a power cycle rebuilt it as good and the restore read one block off from
       the dump for the rest of that die.
     - Arming reads the markers of every bad block it passes and programs the
       marker where both read good, before the die's next erase.
     - bench run ``test=factory_bad`` with a block set bad by the host, a power
       cycle that loses the map and a restore (passes at ``2ae0034``)



Findings on the first closure
-----------------------------

The layouts of runs 09 and 10, the first on which the partition signed off
and the top ran every check, were reviewed in the same way. Each finding
gives its case, its severity, the fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - serious
     - The eight map SRAMs stood at the strip's two ends and their 32-bit read
       data crossed 2.5 mm to the merge at the centre: setup -0.290 ns,
       1,154 nets across the strip's middle, and a 5,991 um die with an empty
       east end.
     - Each channel's maps, allocators and merge form a map group above its
       own partition, and only registered, narrow signals cross the strip.
       The solver, striper and gatherer stand at the centre by the stream
       pins. The die is 6.27 mm2; the 5.40 mm2 goal overflowed global
       routing in every floorplan tried and stays open.
     - runs 11 and 14; nets across the quarter lines 868, 1,083 and 494
       (``make strip-crossings``, run 14)
   * - F2
     - serious
     - Sign-off's extraction read about 12% more capacitance than the flow's,
       so the flow closed paths that sign-off failed.
     - The flow's parasitics are scaled to sign-off's by a net-by-net fit
       (``make rc-correlation``), and vias carry the LEF's resistance.
     - run 12: flow against sign-off within 18 ps on setup of both levels
   * - F3
     - serious
     - Flat skew across both levels was 0.605 ns, with no margin for the
       0.1 ns that it moved between layouts.
     - Clock drivers are upsized one size at a time, and the placement
       fences are dropped before the clock tree, whose trunk had run back
       and forth between the solver fence's edges.
     - ``make check-flat-timing``, run 14: 0.432 ns slow, 0.176 ns fast
   * - F4
     - serious
     - A partition's reset synchronizer left it unreset for two clocks after
       power-up, so NAND control outputs could toggle.
     - The top's power-up clear reaches each partition on ``rst_clear_n``.
     - every bench run checks the NAND control outputs idle from power-up;
       the gate-level runs from random starts pass (runs 12 and 14)
   * - F5
     - moderate
     - Mutants at the top: 23 of 30 caught, under the 85% bar.
     - Better tests for each survivor; the design was not changed.
     - run 12: 26 of 30 (86.7%), control 17 of 20
   * - F6
     - serious
     - The top's DRC was never judged: the kit's deck ran over 48 minutes
       without ending.
     - The top's sign-off runs with a longer time-out, and the GDS is
       streamed again only when the layout changes.
     - run 14
   * - F7
     - moderate
     - The IR-drop sum of both levels was taken from logs.
     - ``make check-ir-drop`` reads both levels' sign-off reports, fed at
       the TopMetal2 crossings of their straps.
     - run 14
   * - F8
     - moderate
     - The top grew from 34,575 synthesized cells to 47,419 placed (+37%).
     - Inserted cells are classified by origin (``make cell-classes``). The
       reset's and scan enable's deep buffer chains are replaced by trees of
       their own, and repair cells no longer pile up at the fence's edges.
     - run 14: 49,593 placed, of which 34,145 synthesized logic
   * - F9
     - minor
     - The top's power figure was missing.
     - Both levels' power is recorded from their sign-off runs on the
       workload, with the total of four partitions and the top.
     - run 14


Findings on the outline and the hand-off
----------------------------------------

Layout 18 of run 14 closed the top at 6.27 mm2 and was handed off with views
that were built but not all checked. The outline goal, the views and the
grade were reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F10
     - moderate
     - Every attempt at the 5.40 mm2 goal had moved units or changed how
       trees were built, and none had counted what must cross the strip.
     - ``make crossing-table`` counts the nets across the quarter lines and
       the overflow box by unit pair with the router's tracks, and
       ``make partition-band-top`` and ``partition-band-route`` measure a
       band of the partitions' upper layers left to the top.
     - run 15: at 5.38 mm2 the worst edge needs 165% of its tracks, against
       77% on layout 18; run 17: the redesigned top needs at most 74% at
       5.38 mm2 (73% at W/2, 54% and 60% at the other quarter lines); run
       19 after the RTL repairs: at most 74% (the same edges)
   * - F11
     - serious
     - At 5.38 mm2 the centre has no room for the arbiter, whose own nets
       make 615 of the 1,325 across the box's east edge, and 87% of the
       overflow lies where channel 2's maps take the strip's lower layers.
       W/2 is crossed by the solver's own 482 nets wherever the units stand.
     - Per-channel slices beside each partition's pins, each map group in
       its own quarter, and a Metal5 band of 150 um over every partition's
       north edge. Maps in the partitions were left, because one map SRAM
       with its allocator would take the partition over its 880,000 um2 goal.
     - run 15 predicts at most 82% to 84% of the tracks at every edge with
       slices and the band together, and misses 85% with either alone. Run
       17 builds both (``191626b``, ``5dc6829``, ``b27219d``, ``85826ab``):
       the top routes at 5.38 mm2 with no detailed route violation and
       needs at most 74% of the tracks at every edge; without the band,
       global routing stayed 289 edges short
   * - F12
     - serious
     - Neither level had signed off on the commit of the other, and one of
       the kit's extra DRC decks had never ended on the top.
     - Both levels run whole on one commit, with a time-out that lets the
       slowest deck end, and every deck's time is recorded. The top's clock
       is balanced on the global routes and in the ECO against the arrival
       of 99% of its sinks, and the band south of the partitions is blocked
       during placement, which took flat skew from 0.818 to 0.492 ns.
     - run 16 times every deck on layout 18; run 17: both levels SIGNOFF PASS
       on ``7355806``, the top with every deck (the slowest 3,348 s); flat
       skew 0.492 ns slow, 0.257 ns fast; run 18: both pass with the
       release bars from a clean checkout of ``5ba8165``; run 19 after the
       RTL repairs: both levels SIGNOFF PASS, flat skew 0.556 ns slow,
       0.307 ns fast
   * - F13
     - serious
     - The top's model read outputs about 0.3 ns optimistic unless the reader
       derated them, inputs up to 30 ps optimistic on hold, and hold misses
       at ``s_axil_rdata`` that the block does not have.
     - One derate convention (delay arcs bare, check arcs derated, as
       sign-off times a macro), a model for each mode, a 5 ps guard, an early
       input load matched to a routed driver, and reader constraints that
       give each port the block's own clock reconvergence credit.
     - ``make check-handoff``, run 16: never optimistic, at most 73 ps
       pessimistic against a 100 ps bound, every mode at slow and fast; run
       17 on the 5.38 mm2 layouts: at most 97.1 ps, at ``scan_out[14]``,
       whose arc holds 1.07 ns of wire delay; run 19: at most 88.6 ps, at
       ``scan_out[21]``
   * - F14
     - moderate
     - The netlists, the pins of the GDS and the scan description were
       handed off without being checked as written.
     - ``make check-views``: both netlists against the database, pins across
       LEF, Liberty and netlists, labels against LEF pins, chains traced from
       scan-in to scan-out, and the workload on the top's netlist.
     - run 16, and runs 17 and 19 on the 5.38 mm2 layouts; each check fails
       on its bad input (``make check-bad-inputs``)
   * - F15
     - serious
     - The supply currents were held to the kit's 11-year, 105 C limits, and
       one figure rested on a minimum-width fallback.
     - Black's equation carries the limits to 15 years at 125 C at the strict
       end of published ranges (factor 0.170), and resistors in cell pins are
       judged at their real shapes.
     - ``make check-supply-em``, run 16: worst 0.841 of the carried limit
       (run 17: 0.945, run 19: 0.837, each a Metal1 rail of the partition);
       clock and signal currents are given but the kit has no limit for them
   * - F16
     - moderate
     - The testbench had never measured the syndrome-to-locator round trip,
       and in the released workload every channel read in step, so no trip
       ran without contention and the restore buffer's bound of 667 bytes was
       never tried with the channels apart.
     - Round-trip probes assert every trip without contention at 44 clocks
       or less, and a staggered restore gives trips an idle solver. The
       specification now says where its count starts and that its buffer sum
       leaves out the skew between channels.
     - ``make bench-round-trip`` and ``bench-roots-8`` (``f7ef647``): 40 and
       136 clocks; buffer peaks 830 and 947 of 1,024 bytes at 6 and 8 roots
   * - F17
     - moderate
     - The top's 7.5 ns bound on asynchronous inputs names no endpoint, so
       the antenna diode beside each partition input pin ended a path of it
       (-0.082 ns at ``u_channel3/rst_clear_n``, whose pin met the bound by
       0.603 ns).
     - The diodes in the asynchronous inputs' fanout are taken out of the
       bound; a diode has one pin and no output or check.
     - run 17: sign-off's ``sdc``, ``constrained`` and ``exceptions`` checks
       pass with it, and its ``slack`` check on that layout read +0.091 ns

The plan for F11 was reviewed before any RTL was changed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - ID
     - Severity
     - Case
     - Decision
     - Covered by
   * - P1
     - serious
     - Folding the solver onto half of its 26 multipliers would take about
       a third of its cell area out of the centre, but each of the 12 iterations
       would take four clocks instead of two, and the round trip would grow
       from 37 to 61 clocks.
     - The solver is not folded. The round trip stays at one clock a step,
       within the specification's 44 clocks.
     - ``make bench-round-trip`` (``f7ef647``): 40 clocks without
       contention, asserted at 44 or less
   * - P2
     - moderate
     - A prediction that just meets the track count leaves nothing for the
       detailed router and for the crossings' movement between layouts,
       which was 7% between layouts 16 and 18.
     - Every edge must need at most 85% of its tracks before the RTL
       changes. Layout 18, which routes cleanly, needs at most 77%.
     - run 15
   * - P3
     - moderate
     - A taller partition could take the maps, but every micrometre it gains
       is taken from the strip along the whole die.
     - The partition stays 684.18 um tall, on the TopMetal1 strap pitch.
     - run 15 (the maps in the partitions were left for their area)
   * - P4
     - serious
     - The top's wires in a band over a partition run above the partition's
       Metal4 wires, and neither level's extraction sees the other's.
     - The band is taken only with an extraction of the merged layout in the
       flat timing check, whose difference from each level's own timing is
       bounded and carried by both.
     - ``make check-merged-coupling``, run 17: the top's nets gain at most
       24.91 fF and the partitions' 2.70 fF; flat setup +0.150 ns against
       +0.155 ns, hold and skew within 1 ps; run 19: +0.005 ns against
       +0.008 ns


Findings of the testbench against release 1.0
---------------------------------------------

A self-checking run of the top-level testbench, written from the
specification and the interface description, found five faults in the RTL of
release 1.0. Each case fails on that RTL and passes on the mended one.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F18
     - serious
     - ``power_fail`` raised 9 to 11 clocks before the done bit of a stopped
       scan, arming or restore was lost: the vault acted on its one-clock
       rise, which the drain states dropped.
     - Every decision reads the filtered level (``42dcf9e``).
     - testbench ``power_fail_edges`` (in run ``test=power_fail``): every
       clock from 20 before to 8 after the done interrupt
   * - F19
     - serious
     - A stop held back only the vault's next command, so commands waiting
       in a partition's queue reached the bus after it, and a dump started up
       to 37,950 clocks after ``power_fail`` where the table gave 26,000.
     - ``cmd_cancel`` takes the waiting commands out of each partition's
       queue at every stop, and each closes with op 7.
     - testbench ``stop_queue`` (in run ``test=power_fail``): command starts
       after the stop on every die, and the wait against the integration
       notes' table
   * - F20
     - serious
     - A block whose erase and marker program failed, or whose host-set
       marker program failed, was skipped by the dump and found good by the
       next scan, so the restore read the wrong blocks.
     - The marker goes on the last page when page 0 fails, the erase limit
       moves past a failed block only once a marker has passed, and a block
       that keeps no marker ends its die's walk.
     - testbench ``marker_fail`` (in run ``test=factory_bad``): erase
       limits, then a dump, a power cycle, a scan and a restore of the whole
       image
   * - F21
     - serious
     - A map bit set while the vault was armed, below an erase limit, changed
       the dump's block order without a marker, and a write taken just before
       a dump answered OKAY but was not in the map that the dump walked.
     - Such a write responds SLVERR, and a dump waits for a map access
       already taken.
     - testbench ``map_armed`` (in run ``test=control``)
   * - F22
     - serious
     - An AXI4-Lite reset alone during a MAP_DATA write wrote 0 into the map
       word, because the core read the word from the register file three
       clocks after the request.
     - The vault takes the word with the request.
     - testbench ``axil_reset_map`` (in run ``test=resets``): the reset
       falling at each clock of the write
