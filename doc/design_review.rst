Tinamou-NVC design review
=========================

The plan was reviewed against the requirements before any design work. The
review worked concrete cases through ordinary operation, through limits, errors
and mode changes, and through the budgets, and it reported only faults that it
could show. No requirement was eased. Each finding below gives the failing case,
its severity, the fix now in the specification and the test or run that covers
it. The covering tests are named as the testbench and the flow will run them,
and each is marked as planned until its result is recorded, with the
commit that it ran on.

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
       program time is at most 129.6 us and the read time at most 64.8 us. The
       specification tabulates the rate for slower parts, and the NAND model
       states the times that it uses.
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
       any single copy within three bits of it confirms the page. A mismatch is
       reported and does not stop the restore.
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
     - the first top placement, with the utilization and congestion of the
       centre (run 02 at ``e599475``: the solver fence holds 176,449 um2 of cells
       in 1,071.8 x 253.3 um, 65% dense, and the top's placed setup is
       +0.511 ns; congestion at global route not yet judged)
   * - R9
     - serious
     - Balancing the clock tree at the partitions' clock pins left each
       partition's own insertion delay (about 1.2 ns) as skew against the top's
       leaves (about 0.25 ns).
     - The tree is balanced at the flip-flops, using each partition's insertion
       delay from its timing view. The partition's clock pin is in the east
       column, away from the SRAM strip, and skew is measured flat.
     - flat timing and skew across both levels after the first full pass
       (planned, with the first full pass)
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
     - the floorplan check, and the top's grid check (the straps are placed
       on this pitch in run 02; the grid check comes with routing)
   * - R13
     - minor
     - A dump that ended in mid-page was restored with the padding of its last
       page.
     - The restore stops at the host's length.
     - bench run ``test=restore_length`` (passes at ``e64e2a7``)
