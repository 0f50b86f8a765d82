Tinamou-NVC specification
=========================

Tinamou-NVC is the power-loss vault controller of a flash-backed DRAM module.
When the module loses power, the block takes the DRAM image from a 64-bit
AXI4-Stream, stripes it over four NAND channels of two dies each, protects every
512-byte sector with a binary BCH code that corrects 12 bits, and skips bad
blocks. At boot it reads the image back, corrects it and streams it out again.
The block is built on IHP SG13G2 for a 133 MHz core clock and a 15-year grade at
125 C junction.

You drive the block from a host over AXI4-Lite. You build the bad-block maps
with a scan and arm the vault, which erases the blocks that a dump may use. The
block then dumps by itself when ``power_fail`` is asserted. After the next boot
you scan again and start a restore. Ports, streams and registers are given in
the interface description of this block.


Levels and instances
--------------------

The block has two levels. The channel partition is hardened once and placed four
times. It takes no parameter override, and nothing inside it depends on the
channel that it serves.

=========  ===============  =======================  =================
Level      Module           Instances                Planned cells
=========  ===============  =======================  =================
top        ``tinamou_nvc``  1                        34,000 of its own
partition  ``nvc_channel``  4 (``u_channel0`` to 3)  14,000 each
=========  ===============  =======================  =================

The whole block holds about 90,000 cells and 16 SRAMs. The first plan gave the
top 18,000 cells and the block about 74,000. The first synthesis of the top
gave 33,848, because the solver's GF(2^13) multipliers map to about 13,600 small
cells in this kit, and the gatherer's lane buffers and record vote, the vault's
sequences and the map groups are built of flip-flops. The top's planned size
is therefore 34,000, and its limit twice that. A synthesis that keeps the top's
units apart (``make unit-sizes``) gives:

=================================  =========  ======
Unit                               Instances  Cells
=================================  =========  ======
``bm_solver``                      1          13,641
``solver_arbiter``                 1          3,024
``vault_control``                  1          5,788
``map_group``                      4          5,210
``gatherer``                       1          5,069
``reg_file``                       1          1,696
``striper``                        1          1,516
boundary registers and glue                   656
partitions, counted as cells       4          4
total                                         36,604
=================================  =========  ======

The flat synthesis that the flow places gives 36,079 cells of the top's own and
14,333 in each partition, 93,411 in all. Partition
``u_channel0`` serves channel 0, and so on up to ``u_channel3``. Where the top
needs a single number for one of its eight dies, it uses the die index
``channel * 2 + die`` (0 to 7).

=====================  ===================  =======================================================================================================
Instance               Module               Job
=====================  ===================  =======================================================================================================
``u_sequencer``        ``onfi_sequencer``   reset, status, erase, program, read, marker read and marker program on two dies, with die interleaving
``u_datapath``         ``onfi_datapath``    one byte a clock to and from the PHY, DQ and DQS enables, read request pacing
``u_encoder``          ``bch_encoder``      8-bit parallel encoder, 156 parity bits per sector
``u_syndrome``         ``bch_syndrome``     the 12 odd syndromes, one byte a clock
``u_chien``            ``bch_chien``        ``CHIEN_ROOTS`` positions a clock over the 4,252 code bits, with a locator holding register
``u_correct``          ``bch_correct``      restore buffer control, bit-to-byte realignment, correction, corrected-bit count and uncorrectable flag
``u_control``          ``channel_control``  command queue, responses, syndrome and locator beats
``u_restore_buffer``   ``sram_2p_256x32``   restored data bytes waiting for their error locations
``u_staging_buffer``   ``sram_2p_256x32``   dump bytes waiting across command and address cycles
``u_solver``           ``bm_solver``        inversionless Berlekamp-Massey, shared by the four channels
``u_arbiter``          ``solver_arbiter``   round-robin grant, the solver's input beat select, locator beats to their channel
``u_slice`` (4)        ``solver_slice``     one channel's syndrome holding register, request and beat select (in ``u_arbiter``)
``u_striper``          ``striper``          lane striping, records, padding after ``tlast``
``u_gatherer``         ``gatherer``         per-channel FIFOs, record vote, lane assembly
``u_map_group0`` to 3  ``map_group``        one channel's two maps and allocators, map word merge and read-back
``u_allocator0``, 1    ``block_allocator``  next good block of one die, erase limit (in each map group)
``u_map0``, 1          ``sram_1p_256x32``   bad-block map of one die (in each map group)
``u_vault``            ``vault_control``    scan, arm, dump and restore sequences, ``power_fail``, host map port
``u_regs``             ``reg_file``         AXI4-Lite slave, registers, ``irq``
=====================  ===================  =======================================================================================================

The first nine rows are inside every partition and the rest are at the top.
Solver slice c (``u_arbiter.g_slice[c].u_slice``) holds channel c's syndrome
set and offers the solver one beat a clock. Its cells keep their slice's name
through synthesis, so that placement can keep each slice beside its own
partition, and only the request, the grant and one 26-bit beat of each channel
cross the die to the solver.
Map group c holds the maps and allocators of dies 2c (``u_map0``) and 2c + 1
(``u_map1``).
SRAMs, clock gates and synchronizers are used only through the wrappers
``sram_2p_256x32``, ``sram_1p_256x32``, ``clock_gate``, ``sync_2ff`` and
``reset_sync``. Every SRAM output is registered in its wrapper, so read data is
valid two clocks after the read enable. The macros' ``A_DLY`` and ``B_DLY`` pins
are tied to 1, the bit masks to all ones, and the BIST ports are held inactive.

==============  ===================================  =====  ===============  ========================================
Memory          Macro                                Count  Size (um)        Use
==============  ===================================  =====  ===============  ========================================
restore buffer  ``RM_IHPSG13_2P_256x32_c2_bm_bist``  4      702.83 x 136.97  one in each partition, 1,024 bytes
dump staging    ``RM_IHPSG13_2P_256x32_c2_bm_bist``  4      702.83 x 136.97  one in each partition, 1,024 bytes
bad-block map   ``RM_IHPSG13_1P_256x32_c2_bm_bist``  8      416.64 x 118.78  one bit for each of a die's 8,192 blocks
==============  ===================================  =====  ===============  ========================================

All macro pins lie on one long edge (the bottom edge in R0), and the supply pins
are on Metal4.


Clocks, resets and test
-----------------------

========  ======  =============================================  =======================================
Clock     Period  Source                                         Domain
========  ======  =============================================  =======================================
clk       7.5 ns  west-edge pin                                  both levels, except the AXI4-Lite slave
axil_clk  15 ns   west-edge pin, divided from clk outside the    AXI4-Lite slave and register file
                  block, rising edges aligned with those of clk
========  ======  =============================================  =======================================

Both clocks are defined at their ports, and the crossing between them is timed
as synchronous. The axil_clk tree is built to the same insertion delay as the clk
tree at the register file.

``rst_n`` resets the clk domain and ``axil_rst_n`` the axil_clk domain. Both are
active low and pass through a ``reset_sync`` in each domain of each level, which
both asserts and releases the internal reset on a rising edge of the domain's
clock, two to three clocks after the pin. Every partition takes the raw ``rst_n``
and has its own synchronizer, and the top's power-up clear on ``rst_clear_n``. A reset of one domain alone therefore changes the
other domain's inputs only on a clock edge, as a timed synchronous path, and never
through an unclocked reset-to-output change. You must hold ``rst_n`` low for at
least 10 ``clk`` clocks and ``axil_rst_n`` low for at least four ``axil_clk``
clocks, each with its clock running. The internal reset lasts as long as the
pin, and the ``rst_n`` reset must outlast the PHY's read latency of up to 8
clocks, or bytes requested before it arrive after the partitions have left it
and are counted against no request. A shorter low pulse on ``rst_n``, a glitch
included, is therefore not allowed while a channel reads. While both pins are
low, no domain runs, so every synchronizer of both levels is cleared at once
without a clock: the top's two by the OR of the two pins, and each partition's
by the same signal on its ``rst_clear_n`` port. The block's ports, the NAND
channels included, are therefore idle from the moment both pins fall, power-up
included, before the first clock edge. A partition's NAND control outputs stay
inactive until its sequencer drives the first command. Control flip-flops have an asynchronous reset, and only wide
data registers and SRAM-side data paths may go without one.

``power_fail`` and the two ready/busy inputs of each channel are asynchronous and
pass through two-stage synchronizers (``sync_2ff``). The path from each
asynchronous input to its synchronizer is bounded by a maximum delay of 7.5 ns.

Timing is closed in three modes (``func``, ``shift`` and ``capture``) and at the
kit's corners ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``.
Setup is closed at the slow corner with 5% OCV on cells and nets, an 8% late
aging derate on all cell delays and 0.25 ns of uncertainty. Hold is closed at the
slow and fast corners with 50 ps of uncertainty. Data nets are held to 0.8 ns of
transition and clock nets to 0.4 ns. These derates and limits are applied by
script from the installed kit at build time, and they only tighten it.

In ``shift`` and ``capture``, ``test_mode`` is 1 and both clocks run at 50 ns
(20 MHz) from their pins. ``scan_en`` selects shift. While ``test_mode`` is 1,
every ``reset_sync`` passes its raw reset input straight through. Every
asynchronous reset then comes from ``rst_n`` or ``axil_rst_n`` directly, and every
clock gate is held open through its test input, which is driven by
``test_mode``. The scan ports are declared in the RTL, and the chains are
stitched after synthesis.

=========  =================  ======  ==============================
Level      Scan ports         Chains  Content
=========  =================  ======  ==============================
partition  ``scan_in[3:0]``,  4       the partition's clk flip-flops
           ``scan_out[3:0]``
top        bits 4c+3 to 4c    16      the chains of partition c
top        bits 22 to 16      7       the top's own clk flip-flops
top        bit 23             1       clk flip-flops, a lockup latch,
                                      then the axil_clk flip-flops
=========  =================  ======  ==============================

The partition's ``scan_out`` and the top's ``scan_out[23:16]`` are tied to 0 in
the RTL until the chains are stitched. No chain is longer than 700 flip-flops,
and none ends on the first stage of a synchronizer. The top has more clk
flip-flops than seven chains can hold, so all eight of its chains carry them:
chain 23 shifts clk flip-flops first, then passes through a lockup latch
(``sg13g2_dllrq_1``, its reset tied inactive), which is open while clk is low,
to the 239 axil_clk flip-flops. No other chain changes clock. "Tinamou-NVC
integration notes", section Scan, gives the length of every chain.


Data flow
---------

During a dump the striper registers each beat of ``s_axis``, splits it into four
16-bit lanes and feeds lane c to channel c as a byte stream. It appends the
record of every page and pads the last page after ``tlast``. The partition keeps
the bytes in its staging buffer while the command and address cycles go out,
encodes each 512-byte sector and sends the page to the PHY at one byte a clock.
``vault_control`` issues the channel commands, and each die's block allocator
hands out the next good block below that die's erase limit.

During a restore each partition reads the page's field area first and passes the
record bytes straight to its ``rd`` stream. It then reads the codewords. Every
codeword byte goes into the syndrome unit, and the data bytes wait in the restore
buffer. The syndromes go to the shared solver at the top, and the error locator
comes back to the partition's Chien search, which finds the error positions. The
correction unit flips those bits as the bytes leave the buffer. The gatherer
votes on each page's record, assembles the four lanes into 64-bit beats and
drives ``m_axis``.

Inside a page, each channel moves one byte a clock in both directions, which is a
532-byte codeword every 532 clocks. The AXI4-Stream then carries 4 bytes a clock
on average, half of its width. The solver serves four channels, and each asks at
most once every 532 clocks.


Formats
-------

Page
~~~~

A channel writes pages of 8,640 columns. The budget follows Table 1 in section III
of "NAND Flash Memory Array Controller IP Block", whose four-channel logical page
of 34,560 bytes gives each channel 8,640 bytes: 8,192 of data, 320
of parity (16 sectors of 20 bytes), 22 for the marker and the field area, and 106
in reserve.

==============  ===========================================================================
Columns         Content
==============  ===========================================================================
0 to 8,191      codewords 0 to 14 (7,980 bytes), then the first 212 bytes of codeword 15
8,192           factory bad-block marker, sent as 0xFF and so never programmed
8,193 to 8,512  the last 320 bytes of codeword 15
8,513 to 8,533  field area, a 7-byte record written three times (at 8,513, 8,520 and 8,527)
8,534 to 8,639  reserved, not sent
==============  ===========================================================================

A codeword may not cover column 8,192, because that column carries the factory
marker in a block's first and last page. Byte o (0 to 531) of codeword s sits at column
``532 s + o``, plus one when that sum is 8,192 or more. Data byte d of a page (0 to
8,191) is byte ``d mod 512`` of codeword ``d / 512``.

Record
~~~~~~

======  =====  ====================================
Byte    Field  Content
======  =====  ====================================
0, 1    LBN    logical block number, low byte first
2 to 5  AGE    dump count, low byte first
6       FLAGS  page state
======  =====  ====================================

The flag codes follow section III.A of the same paper, which also writes its
fields three times. This block writes only 0xFC (written) and 0xF8 (written, and
the last page of the image). An erased page reads 0xFF (ready), and 0xF0
(reserve) is never written. LBN is the logical block within the die, counted
from 0 in the order in which the dump uses blocks, and AGE is the value of the AGE
register at the start of the dump.

Striping and padding
~~~~~~~~~~~~~~~~~~~~

Lane c of a beat (bits 16c+15 to 16c) belongs to channel c, low byte
(bits 16c+7 to 16c) first. The four channels therefore advance together, each
taking 2 bytes a beat, and a stripe of 4,096 beats fills one page on every
channel. Stripe k is placed as follows::

    die                = k mod 2
    die page q         = k / 2
    LBN                = q >> PPB_LOG2
    page in the block  = q mod 2^PPB_LOG2
    row                = block << 8 | page

The block is the die's good block number LBN in map order, counting from 0, and
the page field of the row is always 8 bits wide. The beat that carries ``tlast`` is taken whole,
because the stream has no byte enables. The rest of its stripe is padded with
0xFF, and that stripe's records carry the flag 0xF8 on all four channels. Every other
stripe carries 0xFC.


BCH code
--------

===========  =================================================================
Parameter    Value
===========  =================================================================
field        GF(2^13), p(x) = x^13 + x^4 + x^3 + x + 1 (0x201B), alpha = x
correction   t = 12 bits per sector
generator    LCM of the minimal polynomials of alpha^1 to alpha^23, degree 156
code length  4,252 bits (4,096 data and 156 parity), shortened from 8,191
frame        the code word and 4 pad bits at 0, 532 bytes (4,256 bits)
===========  =================================================================

Element bit k is the coefficient of x^k. The 12 odd-indexed minimal polynomials
are distinct and of degree 13, and the generator has roots alpha^1 to alpha^24.

A frame is sent byte 0 first and bit 7 of each byte first. Stream bit i is
``8 * byte + (7 - bit)``, and it is the coefficient of x^(4255 - i) in the frame
polynomial. Bytes 0 to 511 are data. Bytes 512 to 531 carry the parity bits p155
to p0, p155 first (bit 7 of byte 512), and then the 4 pad bits, which are the low
nibble of byte 531. The parity is ``r(x) = m(x) x^156 mod g(x)``, with the first
data bit as the highest degree of m(x). The frame polynomial is then
``x^4 (m(x) x^156 + r(x))``, a multiple of g(x).

The receiver masks the pad nibble to 0 before the syndrome unit, and errors
there are ignored. The syndrome unit computes ``S_j = R(alpha^j)`` for j = 1, 3, ... 23.
The solver takes the even syndromes as ``S_2k = S_k^2`` and runs this
inversionless binary form of Berlekamp-Massey, with k a signed count::

    lambda(x) = 1, b(x) = 1, gamma = 1, k = 0
    for r = 0, 2, 4, ... 22
        delta   = sum over i = 0 to 12 of lambda_i * S_(r+1-i), with S_j = 0 for j < 1
        lambda' = gamma * lambda(x) + delta * x * b(x)
        if delta != 0 and k >= 0
            b(x) = x * lambda(x), gamma = delta, k = -k
        else
            b(x) = x^2 * b(x), k = k + 2
        lambda(x) = lambda'(x), terms above x^12 dropped

One solver step (a GF(2^13) multiply summed into its register) takes one clock,
and an iteration takes two steps. lambda_0 can be any nonzero value, because only
the roots are used. Frame bit i is in error when
``lambda(alpha^-(4255 - i)) = 0``. The Chien search tests the 4,252 code
positions (i from 0 to 4,251) in stream order, and roots in the parity are
counted too. The 4 pad positions are not searched, because the pad is masked to 0
before the syndromes and so never holds an error. A root there would belong to a
wrong locator, and leaving it out of the count flags such a sector. A sector is
uncorrectable when the root count differs from the degree of lambda (its highest
nonzero coefficient). The correction unit flips data bits (i below 4,096) that
are in error and leaves the parity alone. A sector is flagged uncorrectable with
its last data byte. Its earlier bytes have already left by then, with any bits
flipped at the roots that the search had found, so the data of a flagged sector
is not the data as read and must be treated as lost. Holding a whole sector
until its search ends would need 1,179 bytes of buffer, more than the 1,024 of
the restore buffer.

Chien roots per clock
~~~~~~~~~~~~~~~~~~~~~

``CHIEN_ROOTS`` in ``nvc_pkg`` sets how many positions the Chien search tests a
clock, and so most of the partition's size. It is planned at 8 and may be set
from 4 to 8. The first synthesis of the partition gave these cell counts (run
record "First synthesis and the Chien root count"): 13,135 at 4, 13,713 at 5,
14,194 at 6, 14,691 at 7 and 15,032 at 8. The value is therefore 6, the count
nearest 14,000. A search takes ``ceil(4,252 / CHIEN_ROOTS)`` clocks, and the
channel paces its reads to match, so the restore rate of a channel scales with
it. Searching the 4,256 frame positions would take 710 clocks at 6 roots, which
is 532.5 clocks scaled to 8 roots and so over the 532 that a codeword may take. At 5, 6 and 7 a clock's group of
positions does not end on a byte, and the correction unit realigns the groups to
bytes.

===========  ===============  =====================  ======================
CHIEN_ROOTS  Clocks a sector  Restore bytes a clock  Restore MB/s a channel
===========  ===============  =====================  ======================
8            532              1.000                  133.3
7            608              0.875                  116.7
6            709              0.750                  100.0
5            851              0.625                  83.4
4            1,063            0.500                  66.7
===========  ===============  =====================  ======================

MB is 10^6 bytes here and below, and the rates count every byte of the
codewords.


Sequences
---------

You start a sequence with a write to CONTROL while the block is idle. Every
sequence samples GEOMETRY, ARM_BLOCKS, SCAN_BLOCKS, AGE and RESTORE_LEN at its
start and uses those values to its end. Each sequence ends by setting its done
bit in IRQ_STATUS, whether it completed or was stopped, once every command that
it issued has been answered.

Boot
~~~~

When ``rst_n`` is released, ``vault_control`` sends RESET to every channel, which
resets both dies. STATUS shows busy until all four channels have answered. The
bad-block maps are SRAMs and have no reset, so you must run a scan, or write
every map word, before you arm or restore.

Scan
~~~~

The scan rebuilds the map of every die from the markers, in the way that section
4.1 of "Standardized, configurable universal design for onboard solid state
memory controllers" builds its block table. For every block below SCAN_BLOCKS on
every die, the scan reads column 8,192 of the block's first page and of its last
page (page 2^PPB_LOG2 - 1). A marker byte that has four or more bits at 0 marks
the block bad, and the map bit is written as 1 for a bad block and 0 for a good
one. Blocks from SCAN_BLOCKS up keep their map bits.

A byte with three or fewer zero bits is read as 0xFF (good), because an erased
marker can pick up read errors. A rule of "any value but 0xFF" would turn about
2% of good blocks bad on every read at the raw error rate that the code is sized
for, and the next scan would then rebuild a different map from the one the dump
used. Factory markers and this block's own markers are 0x00.

Arm
~~~

Arming erases, on every die at once, the good blocks in map order from block 0
until ARM_BLOCKS of them have been erased or the die has no block left. Each die
keeps an erase limit, the first block not yet erased. The erase limits are set to
0 when arming starts and move past each block when its erase ends, so a dump
started at any time uses only blocks that are erased. A die is armed when its
erase limit is above 0.

A block whose erase fails is set bad in the map and then marked on the NAND,
with the byte 0x00 programmed at column 8,192 of its page 0. If that program
fails, the marker is programmed on the block's last page, which the scan also
reads. The erase limit moves past the block once a marker program has passed.
The next scan then rebuilds the same map, and the restore replays the dump's
block order. The failed block does not count towards ARM_BLOCKS.

A block that the host has set bad in the map has no marker yet. When the walk of
a die reaches a bad block, it reads the block's two markers as the scan does, and
if both read good it programs the marker, on page 0 and if need be on the last
page, before it issues the die's next erase. A factory-bad block or one marked
before reads bad and is passed over. The erase limit moves only when an erase
ends, so no dump can use a block beyond a bad block whose marker is still
missing.

A block whose marker programs both fail cannot be told from a good block by the
next scan. The walk of its die then ends, and the die's erase limit stays below
the block, so that no dump uses a block order that the scan cannot rebuild. The
vault is full sooner on that die, and ERASE_LIMIT shows where its walk ended.

While a die is armed, the map words that hold blocks below its erase limit
cannot be written, because a bit set in them would change the dump's block
order without a marker. To change such a word, you arm with ARM_BLOCKS at 0,
which sets every erase limit to 0, then write the word and arm again. Clearing a
map bit that a scan has set is not supported, because the next scan sets it
again.

Dump
~~~~

A dump starts when ``power_fail`` counts as high and any die is armed, from idle
or once a stopped scan, arming or restore has ended. A MAP_DATA access that the
core has already taken is completed first, so that the dump walks the map as
that access left it. A dump takes the stream until ``tlast`` and cannot be
stopped.
It clears PROGRAM_FAILS, LAST_FAIL, DUMP_BEATS and STRIPES at its start.

Stripe k goes to die k mod 2 of every channel. Each die moves through its own good
blocks in map order from block 0, and only through blocks below its erase limit. Every channel
gets a PROGRAM for each stripe and uses cache program (15h), which lets one die
program while the other takes data. When the stripe after k has no
erased block left on its die in any channel, the vault is full. Stripe k is then
the last one written, its records carry 0xF8, and the top sets ``cmd_final`` on
its programs. If beats remain after stripe k, the dump sets IRQ bit 7 and
takes and drops them up to ``tlast``. If stripe 0 has no erased block, nothing is written.

The last stripe of a dump closes every die. The partition programs a page with
10h, and reports it as final, when ``cmd_final`` is set or when the page's first
record copy carries 0xF8 (column 8,519). When the dump ends at ``tlast``, only the
record tells the partition, because ``tlast`` can arrive after the page's command
has gone out.
The final page also collects the result of the other die's last cache program.

A page whose program fails is lost. Its block keeps its place in the order, so
the four channels stay in step and the block's other pages stay readable. The
page is counted in PROGRAM_FAILS, recorded in LAST_FAIL and reported with IRQ
bit 5. The staging buffer holds only 1,024 bytes and cannot keep a page for a
retry. The next arming erases the block again and retires it only if that erase
fails.

The dump ends when ``tlast`` has been taken and every channel has answered its
final program. AGE then becomes the dump's AGE plus 1, and every erase limit goes
to 0, so the vault is no longer armed and a further ``power_fail`` does nothing.

Restore
~~~~~~~

A restore reads stripe after stripe in the dump's order. Each die moves through
its good blocks in map order from block 0, without an erase limit. You must set
GEOMETRY as it was for the dump and AGE to the dump's AGE. A restore clears
RESTORE_BEATS, CORRECTED_BITS, UNCORRECTABLE and UNCONFIRMED at its start.

Two stripes are kept in flight, one on each die. The READ of stripe k+1 goes out
right after the READ of stripe k, so the page read of one die overlaps the
transfer from the other, and a channel keeps one byte a clock. The READ of stripe
k+2 waits until the records of stripe k have been voted on every channel.

The field area of each page is read first, and a page is confirmed before its
data is streamed. The gatherer takes the bitwise majority of the three copies and
compares it with the expected record: the stripe's LBN, the AGE register and a
flag of 0xFC or 0xF8. The page is confirmed only when the majority equals one of
these two records exactly, and its flag is then the majority's. An unconfirmed
page is counted in UNCONFIRMED and reported with IRQ bit 6, and its data is still
streamed.

No tolerance is allowed, because a page left from an earlier dump differs from
the expected record in AGE alone, often in one bit. Such a stale page is reported
unless two of its copies share a read error in that bit, which happens to about
one stale page in 80,000 at the raw error rate that the code is sized for. The
price is that at that rate the majority of a sound page is wrong on about one page
in 750, and that page is reported too. About one sound page in 45,000 is
confirmed with the wrong flag (0xF8 for 0xFC or the reverse), because two copies
share an error in flag bit 2; the restore then ends one stripe early or runs past
the image's last stripe to RESTORE_LEN. These rates come from the reference
model's self-test.

The restore ends at the first of these:

* the last beat of the stripe in which any channel confirmed flag 0xF8,
* RESTORE_LEN beats, when RESTORE_LEN is not 0,
* the last beat of stripe k, when stripe k+1 has no good block left on its die in
  some channel.

``tlast`` marks the last beat sent. A restore ends, and sets IRQ bit 3, once its
last beat has been taken from ``m_axis``, and STATUS shows the restore until
then. With RESTORE_LEN at 0 the last stripe is sent whole, padding included. To restore the exact length, you set RESTORE_LEN to the
image length in beats, which DUMP_BEATS gave after the dump.

No READ is issued after the restore knows its end, and none beyond the stripes
that RESTORE_LEN covers. The stripe after the one flagged 0xF8 has usually been
read by the time the flag is seen, so one stripe beyond the end may be read. Its
pages are drained and dropped, ``m_axis`` stays idle after ``tlast``, and IRQ bit
3 (restore done) is set only once they have been drained. Bytes that the channels
deliver after the end are dropped, and the counters cover only what was sent. A
sector counts when its last data byte is sent, and a page counts when any of its
bytes is sent.

ABORT and power_fail
~~~~~~~~~~~~~~~~~~~~

A write of ABORT stops a scan, an arming or a restore. The block then issues no
new command, and each partition drops the commands that still wait in its queue
(``cmd_cancel``). The sequence ends when the commands already started have been
answered. An arming still marks a block whose erase failed, on page 0 only,
if the marker program has started. One that still waits in the partition's
queue is dropped like any other command. The block then stays set bad in the
map without a marker, and the die's erase limit stays below it.
A scan keeps the map bits written so far, and an arming keeps the erase limits
reached so far. A stopped restore ends the stream without ``tlast``.

``power_fail`` counts as high when two consecutive synchronized samples are high.
A pulse shorter than 7.5 ns is never taken, and one of 22.5 ns or more always is.

=======  ==============================================================================================================
State    Effect of ``power_fail``
=======  ==============================================================================================================
idle     the dump starts if any die is armed, otherwise nothing happens
scan     the scan stops, then the dump starts if any die is armed
arm      no new erase is issued, the erases started end and move the limits, then the dump starts if any die is armed
dump     none
restore  the restore stops, then the dump starts if any die is armed
=======  ==============================================================================================================

The decision is taken on the level. A ``power_fail`` that counts as high at any
time during a scan, an arming or a restore, or at its end, starts the dump when
the sequence ends.

Nothing is armed during the boot reset, because a core reset clears every erase
limit.

While ``power_fail`` counts as high, every CONTROL write is ignored and sets IRQ
bit 8. After a power cycle nothing is armed, and a power failure during the boot
restore leaves the NAND untouched.


NAND interface
--------------

Each channel has two dies, each with its own chip enable and ready/busy line,
8,192 blocks per die and 2^PPB_LOG2 pages per block (4 to 128). A command for
one die may start while the other die is busy. Commands are otherwise executed
in order.

.. list-table::
   :header-rows: 1
   :widths: 12 64 24

   * - Operation
     - Bus cycles
     - Used by
   * - reset
     - FFh as an SDR command cycle, wait for ready
     - boot
   * - set features
     - EFh, address 01h, wait tADL (SDR), parameters 0x22, 0x00, 0x00, 0x00, wait
       for ready, all as SDR cycles
     - boot, after the reset, on each die
   * - status
     - 70h, wait tWHR, two read requests, the first byte used
     - after every erase and program
   * - erase
     - 60h, 3 row bytes, D0h, wait for ready, status
     - arming
   * - program
     - 80h, 5 address bytes (column 0), wait tADL, columns 0 to 8,533, then 15h
       (cache) or 10h (final), wait for ready, status
     - dump
   * - read
     - 00h, 5 address bytes (column 8,512), 30h, wait for ready, wait tRR, 22 read
       requests with the first byte dropped, then 05h, 2 column bytes (column 0),
       E0h, wait tCCS, 8,514 read requests, with the bytes of columns 8,192 and
       8,513 dropped
     - restore
   * - marker
     - 00h, 5 address bytes (column 8,192), 30h, wait for ready, wait tRR, two
       read requests, the first byte used
     - scan, arming
   * - mark bad
     - 80h, 5 address bytes (column 8,192), wait tADL, the bytes 0x00 and 0xFF,
       10h, wait for ready, status
     - arming, after a failed erase or for a block that the host set bad, on page
       0 and, if that fails, on the last page

NV-DDR2 moves data in byte pairs, so every column address that the block sends is
even and every data-in run and read-request run has an even length. The read
starts the field area at column 8,512, the last parity byte of codeword 15, and
drops that byte. The status byte comes back on both read requests of a status
read.

The address is two column bytes, low first, then three row bytes, low first,
with ``row = block << 8 | page``. The status byte gives RDY (bit 6, equal to
ready/busy), ARDY (bit 5, array idle), FAILC (bit 1, the program before the last
completed one) and FAIL (bit 0, the last completed program or erase). A 1 means
fail. After a cache program, FAILC reports the page before the one just taken.
Before the final program closes, the partition polls the other die with 70h
until ARDY is 1 and takes FAIL for that die's last page. No read or erase is sent
to a die whose array is still programming.

Dies power up in the SDR data interface at timing mode 0, and a reset (FFh)
returns them to it. Every cycle that may reach a die in SDR is therefore sent as
an SDR cycle of 16 clocks. The die's ``ce_n`` bit is low and ``cle``, ``ale`` and
``dq_out`` hold the cycle's values for all 16 clocks, and of the 16 clocks,
numbered 0 to 15, ``we_n`` is low in clocks 2 to 11 (75 ns). The die latches the byte at the rising edge of ``we_n``.
This meets the mode-0 limits on write pulse, write cycle, setup and hold, and the
PHY passes such cycles through unchanged. A die in NV-DDR2 that is reset through a
PHY in NV-DDR2 mode takes FFh on ten consecutive clocks, which only restarts its
reset. After the boot reset each die gets Set Features on feature address 01h
with P1 = 0x22, which selects NV-DDR2 (bits 5 and 4 at 10b) in timing mode 2 (66
MHz DQS, 133 MT/s, one byte a clock). The die is busy for tFEAT and is in NV-DDR2
when ready/busy rises again. The reset response goes to the core only after both
dies of the channel have finished Set Features. No DQS transfer is sent before.

The design waits these counts of 7.5 ns clocks, which are the minimums that the
NAND model checks. tRR is counted from the synchronized ready/busy, and the
synchronizer's two clocks come on top of it.

======  ======  =====================================================================
Timing  Clocks  Interval
======  ======  =====================================================================
tADL    10      last address cycle to first data-in byte
tWHR    11      70h to the status read request
tCCS    40      E0h to the first read request after a column change
tRR     3       ready/busy seen high after its synchronizer to the first read request
tADL    27      SDR: rising ``we_n`` of the last address cycle to that of the first parameter
======  ======  =====================================================================

Sustained rate
~~~~~~~~~~~~~~

A program moves 8,534 bytes and 17 clocks of command, address and tADL, 8,551
clocks (64.1 us) in all. A read moves 8,536 bytes in about 8,592 clocks. Both fit
in the 8,640 clocks of one page transfer, ``T = 8,640 x 7.5 ns = 64.8 us``, which
this section uses as the transfer time. With pages alternating between the two
dies and cache program, a die gets a page every 2T, so a channel keeps one byte a
clock while the program time is at most 2T = 129.6 us. Without cache read, a die
must finish one transfer before its next read, so at 8 roots the read time must
be at most T = 64.8 us. Below 8 roots each of a page's 16 codewords starts
ceil(4,252 / ``CHIEN_ROOTS``) clocks after the one before it, across the
boundary between pages too, so a page's transfer takes
``T_R = max(T, 16 ceil(4,252 / CHIEN_ROOTS))`` clocks (11,344 clocks, 85.1 us,
at 6 roots), and a channel reads a page every max(T_R, (tR + T_R) / 2) clocks
(12,339 clocks at tR 100 us and 6 roots). For slower parts the rate, as a
fraction of one byte a clock, is::

    program  f = min(1, 2T / tPROG)
    read     f = min(T / T_R, 2T / (tR + T_R))

At 8 roots T_R equals T, and the read rows of the table below are at 8 roots.
At 6 roots f is 0.762 (101.6 MB/s a channel, 385.1 MB/s of image on four
channels) for any tR up to T_R = 85.1 us, and 0.700 (93.4 and 354.1 MB/s) at
tR 100 us.

===========  ==========  ============  =========================
Part time    Fraction f  Channel MB/s  Image MB/s, four channels
===========  ==========  ============  =========================
tPROG 129.6  1.000       133.3         505.7
tPROG 150    0.864       115.2         436.9
tPROG 200    0.648       86.4          327.7
tPROG 300    0.432       57.6          218.5
tPROG 400    0.324       43.2          163.9
tR 64.8      1.000       133.3         505.7
tR 75        0.927       123.6         468.8
tR 100       0.786       104.9         397.7
===========  ==========  ============  =========================

Times are in us. The channel figure counts every bus byte, and the image figure
counts the 8,192 data bytes of each 8,640-column page on four channels. The
restore rate is also bounded by ``CHIEN_ROOTS``. The testbench's NAND model uses
tPROG 100 us, tCBSY 2 us, tR 25 us and tBERS 150 us unless a run states other
times, and every run prints the times that it uses.

Inside a page, consecutive codewords start 532 clocks apart. The marker column,
the record and the command cycles add 39 clocks a page. Over a long dump a
codeword therefore takes 534.4 clocks of bus time.


Budgets
-------

Syndrome-to-locator round trip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================================================================  ======
Step                                                                  Clocks
====================================================================  ======
partition output register, top input register                         2
arbitration and first syndrome beat (the solver starts on the first)  1
12 iterations of two steps                                            24
seven beats of two coefficients                                       7
top output register, partition input register, Chien load             3
total without contention                                              37
====================================================================  ======

The limit is 44 clocks. The arbitration row holds the slice's request, the
grant and the first beat's way from the slice to the solver in one clock, as
before the slices, so they add no clock. A far partition may need one more
register stage each way, which gives 39 and still leaves 5 clocks. The count starts when the set's
last syndrome beat leaves the partition, because the arbiter asks for the
solver with that beat. From the first of the six beats it is five clocks
longer, and the testbench's round-trip probes, which count from the first
beat to the clock after the seventh locator beat reaches the Chien search,
read 40 clocks without contention and 136 with four channels asking at once
(``make bench-round-trip``). A solve holds the solver for 32
clocks (one to load, 24 steps, 7 beats out). Four channels share it round robin,
so a channel waits at most three other solves, 96 clocks. A channel sends a new
syndrome set at most once every 532 clocks, which is longer than the wait and the
solve together (128 clocks). Its holding register at the top is therefore always
free.

The Chien search starts a sector at the later of the locator's arrival and the end
of the search before it. The holding register in the partition keeps a locator
that arrives while the previous search still runs.

Restore buffer
~~~~~~~~~~~~~~

The buffer holds the data bytes of a sector until the search has covered them.
Its largest fill is::

    512   data bytes of the sector, in the buffer when its syndromes are complete
  +  39   bytes arriving during the round trip with the extra stages
  +  96   bytes arriving during the longest wait for the solver (three solves of 32)
  +  20   bytes arriving while the search covers the 160 parity and pad positions,
          because the sector's last data byte is held until the search ends
  = 667   of 1,024 bytes

The 20 parity clocks after a sector's data bring no data into the buffer, and
they cover the syndrome unit's own latency. The channel stops its read requests
while the buffer has fewer than 64 free bytes beyond those already requested,
which covers the PHY's read latency of up to 8 clocks.

With ``CHIEN_ROOTS`` below 8 the sum does not bound the fill of channels in
step. The reads are paced at ceil(4,252 / ``CHIEN_ROOTS``) clocks a codeword,
but a codeword still arrives at one byte a clock, and the search also halts
while the 21 record bytes of each page go out, which the pacing does not count.
The fill therefore grows by up to 21 x ``CHIEN_ROOTS`` / 8 bytes a page (16 at 6
roots) until the room check above stops the reads, at 1,024 - 64 bytes plus
those already requested. The testbench's workload with the channels in step
(``+round_trip_stagger=0``) reaches 669 bytes at 6 roots over 6 pages a
channel, and the same workload with its stripe count raised reached 736 bytes
over 11 pages and 969 over 41 (run 19). The fill never exceeds the buffer's
1,024 bytes.

At 8 roots the sum above holds while the channels read in step (654 bytes in
the same workload), and it does not count the skew between channels. The testbench's staggered restore (page reads 130
clocks apart from channel to channel) reaches 830 bytes at 6 roots and 947
bytes at 8 roots, within the 1,024 bytes of the buffer but over the 667 of the
sum. The room check keeps the fill below the buffer's size in any case.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered inside the partition, and every top-level path
is a register, a wire and a register. The partition's constraints give its ports
these budgets against the mean clock arrival:

=======================================  ======================  ==========================
Ports                                    Input and output delay  Left inside the partition
=======================================  ======================  ==========================
ports to and from the top                5.5 ns                  7.5 - 5.5 - 0.25 = 1.75 ns
NAND channel ports (``nand_*``)          3.4 + 0.4 = 3.8 ns      7.5 - 3.8 - 0.25 = 3.45 ns
every port in ``shift`` and ``capture``  40% of 50 ns = 20 ns    50 - 20 - 0.25 = 29.75 ns
=======================================  ======================  ==========================

The 5.5 ns outside the partition belong to the top. About 0.5 ns of it goes to the
clock-to-output or setup time of the top's flip-flop, which leaves about 5 ns
for buffered wire, or about 2.5 mm. The top's boundary register for a partition
can therefore sit anywhere within 2.5 mm of that partition's pins, and the path
on from it is a full clock inside the top. The partitions' signal pins span
about 1,260 to 1,630, 2,510 to 2,880, 3,760 to 4,130 and 5,010 to 5,380 um from
the west edge. The pins of partition 3 are therefore about 2.3 mm east of the
solver's fence, within the 2.5 mm that the budget allows a boundary register.

The channel ports keep the top's 3.4 ns budget at the die edge and add 0.4 ns for
the short wire from the partition's south edge to the die edge. The top keeps
3.0 ns on the AXI4-Stream ports and 8.0 ns on AXI4-Lite, each way.

IR drop
~~~~~~~

The static IR-drop limit is 3% per rail, and the drops of the two levels add. It
is shared out as 1.5% in the partition and 1.5% at the top, which is 18 mV each
at 1.20 V. Sign-off feeds each level where the chip's TopMetal2 straps cross its
TopMetal1 straps, taking TopMetal2 as horizontal on the kit's 75.6 um pitch.

Clock skew
~~~~~~~~~~

Skew across both levels, measured flat to the flip-flops, is at most 0.6 ns.


Floorplan
---------

The die is a 5:1 rectangle wedged between the DRAM controller and the PHY row.
The four partitions stand in a row along the south edge, channel 0 at the west
end, and the top's logic is a strip along the north edge. The plan follows the
data: each channel's maps and allocators stand in the strip above its own
partition, and everything that serves all four channels stands at the centre.

Outline
~~~~~~~

The die's area is a limit of its own: at most 5,400,000 um2 for the top and
880,000 um2 for the partition. The partition's limit is its area at 52% start
utilization at the RTL freeze (839,730 um2) with about 5% for closure changes.
The top's is four such partitions in a row with channels of at most 30 um and
the top's strip, in a 5:1 rectangle.

=========================  ===============================================  ====================
Quantity                   Arithmetic                                       Result
=========================  ===============================================  ====================
partition                  2,561 sites by 181 rows                          1,229.28 x 684.18 um
partition area             1,229.28 x 684.18, limit 880,000                 841,049 um2
partition pitch            16 TopMetal1 strap pitches of 78.08 um           1,249.28 um
channel                    1,249.28 - 1,229.28                              20 um
partition row              3 x 1,249.28 + 1,229.28                          4,977.12 um
die width at the limit     4,977.12 + 2 x 109.44 (edge columns)             5,196.00 um
die height at the limit    5,196 / 5 = 1,039.2, rounded down to 274 rows    1,035.72 um
die area at the limit      5,196.00 x 1,035.72, limit 5,400,000             5,381,601 um2
top strip at the limit     1,031.94 (core top) - 3.78 - 15.12 - 684.18      328.86 um
=========================  ===============================================  ====================

The top now closes on that outline, 5,196.00 x 1,035.72 um (5,381,601 um2).
Earlier outlines did not: the top's own cells take about 627,000 um2 before
repair, 49% of the core outside the macros, and the strip has only Metal3 and
Metal5 for its east-west wires. Global routing overflowed it by 95,000 to
167,000 tracks in four floorplans, and by 57,830 tracks once the reset and scan
enable had trees of their own (run records "Floorplan by data flow" and
"Fanout trees, fences and the 6.27 mm2 outline"), so that layout 18 was closed
at 5,600.16 x 1,118.88 um. A count of what crosses the strip at 5.38 mm2 (run
record "Strip crossings at the goal") showed the arbiter's own nets and the
logic spread under channel 2's maps as the cause. Three changes took the
crossings within the router's tracks: each channel's solver slice and its
boundary registers in a region beside its own partition's pins, each map
group in its own quarter, and a band of Metal5 over every partition that the
partition leaves to the top's east-west wires (run record "The top at the
5.38 mm2 goal").

The first outline put the eight maps at the two ends of the strip. Their 32-bit
read data then crossed the die to the map merge at the centre, and 1,154 nets
crossed the strip's middle (run 10), which set a die of 5,991.36 x 1,198.26 um
with an almost empty east end. Each channel's map group now merges and writes
back its own words, and only registered, narrow signals cross the strip
between the quarters.

Utilization is measured as cell area over the core less the macros and their
halos.

Partition
~~~~~~~~~

The two SRAMs form a strip against the partition's west edge. The restore buffer
is placed in R0 with its pins facing south, and the staging buffer above it in MX
with its pins facing north, 10 um apart. Each has a 40 um halo on its pin edge,
and the strip has a 40 um halo on its east side. The strip's south edge is
190 um above the core's, which leaves a band of about 150 um below the strip and
120 um above it. The east column (about 470 um wide) and the two bands hold the
logic. The datapath, syndrome, Chien search and correction go south of the
strip, next to the restore buffer's pins and the channel pins, and the Chien
search takes the widest open region. The encoder and staging control go north of
it. The channel pins are on the south edge, and every other signal pin, the
clock pin among them, is on the north edge within the east column.

The partition leaves its Metal5 above y = 534.18 um (150 um below its north
edge) to the top, where the top's east-west wires cross it. Its own Metal5
supply straps end below the band and its clock trunks run below it, except
over the SRAM strip: the leaf clock drivers over the strip stay in the band
above the strip's halo, and their trunks reach them through a corridor in
which the band starts at y = 558.30 um, over the strip and 160 um east of its
halo. The partition's view carries the band as a Metal5 obstruction of two
rectangles.

Top
~~~

The partitions stand 109.44 um from the die's west edge, one pitch apart, with
four rows (15.12 um) between the core's south edge and the partitions. That
band is blocked during global placement, so that the strip's cells stay in
the strip, and opened again for the NAND channels' port buffers, the clock
tree and the repairs. The strip above the partitions is 328.86 um tall. Each
channel's two maps stand 10 um apart on the north edge of that channel's
quarter of the die with their pins facing south: channels 0 and 1 at the west
end of their quarters, channels 2 and 3 at the east end. The map group's
allocators and merge registers are placed in the band under its maps. The
solver is fenced at the centre, from the east edge of channel 1's maps
(x = 2,142.72 um), at 55% density. Each channel's solver slice and the
boundary registers of its partition are fenced in a region of their own
beside that partition's north pins and clear of the solver's fence: slice 0
from x = 1,063.20 um to the strip's north edge, slices 1 to 3 up to
y = 854.28 um, under the map groups' read regions. The fences hold only
during placement and are dropped before the clock tree, so that clock and
repair buffers can stand inside them. The AXI4-Stream pins, the striper and
the gatherer take the rest of the gap up to channel 2's maps, and the stream
pins stay clear of the maps, so that no stream wire crosses the solver or a
map. The register file and the synchronizers of the west edge's asynchronous
inputs sit at the west end, next to the AXI4-Lite pins.

Pins
~~~~

=====  ================================================================================================================
Edge   Pins
=====  ================================================================================================================
north  AXI4-Stream ports (134 pins), between the solver's fence and channel 2's maps
south  the four NAND channels (28 pins each), each under its partition's east column and within its quarter
west   AXI4-Lite and ``irq`` (99 pins), ``power_fail``, clocks, resets, ``test_mode``, ``scan_en`` and the 48 scan pins
east   none
=====  ================================================================================================================

A partition has 28 pins on its south edge and 171 on its north edge.

Power grid
~~~~~~~~~~

Partitions route signals on Metal1 to Metal5 and carry their grid on Metal5 and
TopMetal1. The Metal5 straps run horizontally and reach the SRAMs' Metal4 supply
pins. The TopMetal1 straps run vertically, are the partition's supply pins, and
are placed as VDD and VSS pairs on a 78.08 um pitch from 19.52 um in from the
partition's west edge. The partition pitch of 1,249.28 um is 16 strap pitches,
so the top's TopMetal1 straps, on the same pitch from 128.96 um, continue into
every partition's straps, where the top makes them its own supply pins too. The top routes up to TopMetal1, and TopMetal2 is left
to the chip. A partition 684 um tall is crossed by 9 TopMetal2 straps at
75.6 um.


Clock tree
----------

The clock enters at the west edge. The tree builder builds the tree on
placement estimates, with buffers up to 300 um apart and clusters of at most
8 sinks, without balancing its branches; after global routing, every subtree
whose latest sink comes more than 0.1 ns before the arrival that 99% of the
sinks reach is delayed at its root by a row of buffers, in two passes, and the
closing ECO does the same once more on the extracted routes. The target is a
percentile and not the latest sink, because the port budgets count from the
mean arrival: with the latest sink as the target, the mean rose by 0.8 ns.

The tree is balanced at the flip-flops, not at the pins. Each partition's pin is
reached earlier than a top leaf by the partition's own insertion delay, which is
taken from the partition's timing view (about 2.0 ns at the slow corner,
against about 0.25 ns for the top's leaves). Skew is measured flat across both
levels. Every clock net that drives clock buffers runs on Metal4 and Metal5 at
double width and double spacing, and a script report shows that no such
wiring, pin access aside, is off those layers or off the double-width rule.


References
----------

* "NAND Flash Memory Array Controller IP Block" (in Russian), section III and
  its Table 1, for the four-channel page budget, the spare-area fields, their
  flag codes and the three copies.
* "Standardized, configurable universal design for onboard solid state memory
  controllers", section 4.1, for building the bad-block table at start-up from
  the marks in the spare areas.
