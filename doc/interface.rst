Tinamou-NVC interface
=====================

The top, ``tinamou_nvc``, meets the DRAM controller through two 64-bit
AXI4-Stream ports, the host through a 32-bit AXI4-Lite slave, and the PHY row
through four NAND channels. Each channel port belongs to one partition,
``nvc_channel``, which also talks to the top through the streams described
under Partition ports. All ports are synchronous to ``clk`` unless the tables
say otherwise, and every top input is registered before use, except the clocks,
the resets, ``power_fail``, the ready/busy inputs and the test pins.


Top ports
---------

==================  ===  =====  ========  ==============================================================================================
Port                Dir  Width  Clock     Description
==================  ===  =====  ========  ==============================================================================================
``clk``             in   1                core clock, 7.5 ns
``axil_clk``        in   1                AXI4-Lite clock, 15 ns, divided from ``clk`` with its rising edges aligned to those of ``clk``
``rst_n``           in   1      async     reset of the ``clk`` domain in both levels, active low
``axil_rst_n``      in   1      async     reset of the ``axil_clk`` domain, active low
``power_fail``      in   1      async     high while the module's supply is failing
``test_mode``       in   1      static    1 in the ``shift`` and ``capture`` modes, 0 in ``func``
``scan_en``         in   1      clk       1 selects shift while ``test_mode`` is 1
``scan_in``         in   24     clk       chain inputs, bits 4c+3 to 4c to partition c, bit 23 ends on ``axil_clk``
``scan_out``        out  24     clk       chain outputs, numbered as ``scan_in``
``s_axis_tdata``    in   64     clk       dump data, lane c (bits 16c+15 to 16c) for channel c
``s_axis_tvalid``   in   1      clk       dump beat valid
``s_axis_tlast``    in   1      clk       last beat of the image
``s_axis_tready``   out  1      clk       high only while a dump takes the stream
``m_axis_tdata``    out  64     clk       restored data, lanes as in ``s_axis_tdata``
``m_axis_tvalid``   out  1      clk       restore beat valid
``m_axis_tlast``    out  1      clk       last beat of the restore
``m_axis_tready``   in   1      clk       restore beat accepted
``s_axil_awaddr``   in   8      axil_clk  write byte address
``s_axil_awvalid``  in   1      axil_clk  write address valid
``s_axil_awready``  out  1      axil_clk  write address accepted
``s_axil_wdata``    in   32     axil_clk  write data
``s_axil_wstrb``    in   4      axil_clk  write byte strobes
``s_axil_wvalid``   in   1      axil_clk  write data valid
``s_axil_wready``   out  1      axil_clk  write data accepted
``s_axil_bresp``    out  2      axil_clk  write response, 00 OKAY or 10 SLVERR
``s_axil_bvalid``   out  1      axil_clk  write response valid
``s_axil_bready``   in   1      axil_clk  write response accepted
``s_axil_araddr``   in   8      axil_clk  read byte address
``s_axil_arvalid``  in   1      axil_clk  read address valid
``s_axil_arready``  out  1      axil_clk  read address accepted
``s_axil_rdata``    out  32     axil_clk  read data
``s_axil_rresp``    out  2      axil_clk  read response, 00 OKAY or 10 SLVERR
``s_axil_rvalid``   out  1      axil_clk  read data valid
``s_axil_rready``   in   1      axil_clk  read data accepted
``irq``             out  1      axil_clk  interrupt, active high level
==================  ===  =====  ========  ==============================================================================================

Each channel N (0 to 3) has the ports below. They are the same signals as the
partition's ``nand_*`` ports, passed straight through.

===================  ===  =====  =====  ====================================================
Port                 Dir  Width  Clock  Description
===================  ===  =====  =====  ====================================================
``chN_ce_n``         out  2      clk    chip enable of die 1 and die 0, active low
``chN_cle``          out  1      clk    command latch cycle
``chN_ale``          out  1      clk    address latch cycle
``chN_we_n``         out  1      clk    0 in a command or address cycle
``chN_re_n``         out  1      clk    0 requests one data-out byte in this clock
``chN_wp_n``         out  1      clk    1 (write protect off) while the core is out of reset
``chN_dq_out``       out  8      clk    command, address or data-in byte
``chN_dq_oe``        out  1      clk    the PHY drives DQ in this clock
``chN_dqs_oe``       out  1      clk    data-in byte in this clock, the PHY toggles DQS
``chN_dq_in``        in   8      clk    data-out byte
``chN_dq_in_valid``  in   1      clk    ``chN_dq_in`` holds a byte
``chN_rb_n``         in   2      async  ready/busy of die 1 and die 0, low while busy
===================  ===  =====  =====  ====================================================


AXI4-Stream
-----------

``s_axis`` carries the dump. ``s_axis_tready`` is low except while a dump takes
the stream, and a beat is taken in a clock in which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. The stream has no byte enables, so every beat
carries 8 bytes, the one with ``s_axis_tlast`` included. Lane c goes to channel
c, its low byte first. When the vault is full, the beats are still taken, at up
to two beats every three clocks, and dropped up to and including the one with
``s_axis_tlast``.

``m_axis`` carries the restore, with the same lanes. A beat that is offered stays
offered, with ``m_axis_tdata`` and ``m_axis_tlast`` unchanged, until it is taken.
``m_axis_tlast`` is high on the last beat of a restore that ends normally. After
ABORT or ``power_fail`` the beat on offer is still completed, no further beat is
offered, and no beat carries ``m_axis_tlast``.


NAND byte bus
-------------

Every output is registered, and each clock carries one action:

============  ===  ===  ====  ====  =====  ======  ============
Cycle         cle  ale  we_n  re_n  dq_oe  dqs_oe  dq_out
============  ===  ===  ====  ====  =====  ======  ============
command       1    0    0     1     1      0       command byte
address       0    1    0     1     1      0       address byte
data in       0    0    1     1     1      1       data byte
read request  0    0    1     0     0      0       unchanged
idle          0    0    1     1     0      0       unchanged
============  ===  ===  ====  ====  =====  ======  ============

Before a die has been switched to NV-DDR2, the block sends only SDR cycles of 16
clocks. In each, ``cle``, ``ale``, ``dq_oe`` and ``dq_out`` hold the values below
for all 16 clocks, and of the 16 clocks, numbered 0 to 15, ``we_n`` is low in
clocks 2 to 11. The PHY passes them
through unchanged, and the die latches the byte at the rising edge of ``we_n``.

================  ===  ===  =====  ==============
SDR cycle         cle  ale  dq_oe  dq_out
================  ===  ===  =====  ==============
command           1    0    1      command byte
address           0    1    1      address byte
parameter         0    0    1      parameter byte
================  ===  ===  =====  ==============

At most one bit of ``ce_n`` is low in any clock, and the bit of the die addressed
is low in every command, address, data-in and read-request cycle. Each read
request returns one byte on ``dq_in`` with ``dq_in_valid`` high, 2 to 8 clocks
later, in the order of the requests. The PHY converts these clocks to the NV-DDR2
bus. The commands, their cycles and the timing in clocks are given in the
specification, section NAND interface.


AXI4-Lite
---------

Addresses are byte addresses, and bits 1 and 0 are ignored. The slave takes a
write when both ``s_axil_awvalid`` and ``s_axil_wvalid`` are high, in either
order, and raises ``s_axil_awready`` and ``s_axil_wready`` together. It takes a
read when ``s_axil_arvalid`` is high. Each direction has at most one access in
flight, and a response stays valid until its ready is high. A read of MAP_DATA
takes a few clocks longer, because the word comes from a map SRAM in the ``clk``
domain.

Every access responds OKAY, except these, which respond SLVERR and have no
effect:

* a read or write of MAP_DATA while STATUS shows busy,
* a write of MAP_DATA to a word that holds a block below its die's erase limit,
* a read or write of MAP_DATA or a write of CONTROL while ``rst_n`` holds the
  core in reset.

A MAP_DATA write that ``rst_n`` cuts responds SLVERR and may have been done.
The word is then the old one or the new one.

Unmapped addresses read 0, and writes to them or to read-only registers are
ignored. Writes honour ``s_axil_wstrb``, except that a MAP_DATA write always
writes the whole word.


Registers
---------

The Reset column gives the value after the reset named in the Domain column.
"axil" registers keep their value through a reset of the core alone, and "core"
registers keep theirs through a reset of the AXI4-Lite domain alone.

======  ===============  ======  ===========  ======  ======================================================================================
Offset  Name             Access  Reset        Domain  Fields
======  ===============  ======  ===========  ======  ======================================================================================
0x00    ID               RO      0x4E56_0100          identity
0x04    CAPABILITY       RO      0x0000_C248          [3:0] ``CHIEN_ROOTS``, [7:4] channels (4), [11:8] dies per channel (2), [19:12] t (12)
0x08    CONTROL          WO      reads 0              [0] SCAN, [1] ARM, [2] RESTORE, [3] ABORT
0x0C    STATUS           RO      0x0000_0020  core    [2:0] state, [3] armed, [4] busy, [5] core in reset, [6] solver overrun
0x10    IRQ_STATUS       RW1C    0            axil    [8:0] events, see Interrupt
0x14    IRQ_ENABLE       RW      0            axil    [8:0] enables, bits as IRQ_STATUS
0x18    GEOMETRY         RW      0x7          axil    [2:0] PPB_LOG2, pages per block as log2
0x1C    ARM_BLOCKS       RW      0x1FFF       axil    [12:0] good blocks to erase on each die
0x20    SCAN_BLOCKS      RW      0x2000       axil    [13:0] blocks to scan on each die
0x24    AGE              RW      0            axil    [31:0] dump count written into the records
0x28    RESTORE_LEN      RW      0            axil    [31:0] beats to restore, 0 for up to the page flagged last
0x2C    DUMP_BEATS       RO      0            core    [31:0] beats taken by the last dump
0x30    RESTORE_BEATS    RO      0            core    [31:0] beats sent by the last restore
0x34    CORRECTED_BITS   RO      0            core    [31:0] data bits flipped, in sectors not flagged uncorrectable, since the last restore start
0x38    UNCORRECTABLE    RO      0            core    [31:0] uncorrectable sectors since the last restore start
0x3C    PROGRAM_FAILS    RO      0            core    [31:0] failed pages since the last dump start
0x40    LAST_FAIL        RO      0            core    [31:30] channel, [29] die, [28:8] row of the last failed page
0x44    UNCONFIRMED      RO      0            core    [31:0] unconfirmed pages since the last restore start
0x48    FILL_PEAK        RO, W   0            core    [9:0] largest restore-buffer fill of any channel in bytes, a write clears it
0x4C    MAP_ADDR         RW      0            axil    [10:8] die index, [7:0] word
0x50    MAP_DATA         RW                   core    [31:0] map word at MAP_ADDR
0x54    ERASE_LIMIT_SEL  RW      0            axil    [2:0] die index
0x58    ERASE_LIMIT      RO      0            core    [13:0] erase limit of the selected die
0x5C    STRIPES          RO      0            core    [31:0] stripes written by the last dump
======  ===============  ======  ===========  ======  ======================================================================================

Bits not listed read 0 and ignore writes. CAPABILITY is shown with
``CHIEN_ROOTS`` at 8. MAP_DATA has no reset value, because the maps are SRAMs.
STATUS reads 0x0000_0020 while the core is in reset, and 0x0000_0010 (busy)
after it, until the boot reset of the dies ends. The die index
is ``channel * 2 + die``. The counters are 32 bits wide and stop at 0xFFFF_FFFF.
Each is cleared when its sequence starts, and each counts as the specification,
section Sequences, says.

CONTROL
  A write with exactly one of bits 3 to 0 set acts as follows. SCAN, ARM and
  RESTORE start their sequence when STATUS shows idle and not busy. ABORT stops a
  scan, an arming or a restore. Any other write with a bit of 3 to 0 set is
  ignored and sets IRQ_STATUS bit 8. This covers a start while a sequence or the
  boot reset runs, ABORT while idle or during a dump, more than one bit set, and
  every write while ``power_fail`` counts as high. A write with bits 3 to 0 all 0
  does nothing.

STATUS
  The state is 0 idle, 1 scan, 2 arm, 3 dump or 4 restore, and it stays on a
  sequence until every command of that sequence has been answered. Armed is 1
  while any die's erase limit is above 0. Busy is 1 while the state is not idle
  or the boot reset of the dies runs. Core in reset is 1 while ``rst_n`` holds
  the core in reset. Solver overrun is 1 once a syndrome set of any channel has
  reached the solver while the set before it still waited there, so that the
  waiting set was lost. It stays 1 until ``rst_n`` resets the core. The solver
  budget in the specification keeps it at 0 in normal operation.

GEOMETRY
  PPB_LOG2 takes 2 to 7 (4 to 128 pages per block). A write of 0 or 1 stores 2.
  Set it as it was for the dump before you restore.

SCAN_BLOCKS
  Values above 8,192 scan 8,192 blocks.

AGE
  At the end of each dump AGE becomes the dump's own AGE plus 1, wrapping from
  0xFFFF_FFFF to 0, whatever was written during the dump.

DUMP_BEATS
  Beats dropped after the vault became full are counted.

LAST_FAIL
  Row is ``block << 8 | page``. The register is 0 until the dump's first failure.

MAP_ADDR and MAP_DATA
  Bit b of word w of a die's map is block ``32 w + b``, and 1 means bad.
  MAP_ADDR does not advance by itself. Map access is allowed only while STATUS
  shows idle and not busy. While a die is armed, its words that hold a block below its
  erase limit (``32 w`` below ERASE_LIMIT) are read-only. The core takes the
  written word with the request, so a reset of the AXI4-Lite domain alone after
  that leaves the old word or the new one.

ERASE_LIMIT
  The first block of the die not yet erased (0 to 8,192). A dump uses only the
  blocks below it.


Interrupt
---------

``irq`` is registered on ``axil_clk`` and is high while any bit is set in both
IRQ_STATUS and IRQ_ENABLE. An event sets its bit, and the bit stays set until you
write 1 to it.

===  ===============  ===================================================
Bit  Event            Set when
===  ===============  ===================================================
0    scan done        a scan ends, whether it completed or was stopped
1    arm done         an arming ends, whether it completed or was stopped
2    dump done        a dump ends
3    restore done     a restore ends, whether it completed or was stopped, once its last beat has been taken from ``m_axis``
4    uncorrectable    a sector is counted in UNCORRECTABLE
5    program fail     a page is counted in PROGRAM_FAILS
6    unconfirmed      a page is counted in UNCONFIRMED
7    vault full       a dump drops beats because no erased block is left
8    command ignored  a CONTROL write is ignored
===  ===============  ===================================================


Partition ports
---------------

All partition ports are synchronous to ``clk``, except the raw reset, the
power-up clear and the ready/busy inputs, and every one is registered inside
the partition.

====================  ===  =====  ====================================================================
Port                  Dir  Width  Description
====================  ===  =====  ====================================================================
``clk``               in   1      core clock
``rst_n``             in   1      raw asynchronous reset, released by the partition's own synchronizer
``rst_clear_n``       in   1      low while both of the top's reset pins are low; clears the partition at once
``test_mode``         in   1      1 in the test modes
``scan_en``           in   1      1 selects shift
``scan_in``           in   4      chain inputs
``scan_out``          out  4      chain outputs
``nand_ce_n``         out  2      chip enable of die 1 and die 0, as ``chN_ce_n``
``nand_cle``          out  1      command latch cycle
``nand_ale``          out  1      address latch cycle
``nand_we_n``         out  1      0 in a command or address cycle
``nand_re_n``         out  1      0 requests one data-out byte
``nand_wp_n``         out  1      1 while out of reset
``nand_dq_out``       out  8      command, address or data-in byte
``nand_dq_oe``        out  1      the PHY drives DQ
``nand_dqs_oe``       out  1      data-in byte, the PHY toggles DQS
``nand_dq_in``        in   8      data-out byte
``nand_dq_in_valid``  in   1      ``nand_dq_in`` holds a byte
``nand_rb_n``         in   2      ready/busy of die 1 and die 0, asynchronous
``cmd_valid``         in   1      command valid
``cmd_op``            in   3      operation, see Commands
``cmd_die``           in   1      die
``cmd_row``           in   21     ``block << 8 | page``
``cmd_final``         in   1      PROGRAM only, the page is the last of the dump
``cmd_cancel``        in   1      drop the commands that wait in the queue
``cmd_ready``         out  1      ready with slack
``rsp_valid``         out  1      response valid, no backpressure
``rsp_op``            out  3      operation answered
``rsp_fail``          out  1      erase or program failure
``rsp_die``           out  1      die
``rsp_row``           out  21     row, for a program failure the page that failed
``rsp_data``          out  8      MARKER only, the byte read at column 8,192
``dump_valid``        in   1      dump byte valid
``dump_data``         in   8      dump byte
``dump_ready``        out  1      ready with slack
``rd_valid``          out  1      restore byte valid
``rd_data``           out  8      restore byte
``rd_record``         out  1      1 on the 21 record bytes that open each page
``rd_sector_end``     out  1      1 on the last data byte of each sector
``rd_uncorrectable``  out  1      with ``rd_sector_end``, the sector could not be corrected
``rd_corrected``      out  4      with ``rd_sector_end``, data bits flipped in the sector if not uncorrectable (0 to 12)
``rd_ready``          in   1      ready with slack
``syn_valid``         out  1      syndrome beat valid, 6 beats in a row per sector
``syn_data``          out  26     beat b holds S(4b+1) in [12:0] and S(4b+3) in [25:13]
``loc_valid``         in   1      locator beat valid, 7 beats in a row per sector
``loc_data``          in   26     beat b holds lambda(2b) in [12:0] and lambda(2b+1) in [25:13]
``fill_peak``         out  10     largest restore-buffer fill in bytes since reset or ``peak_clear``
``peak_clear``        in   1      one-clock pulse that restarts ``fill_peak``
``ppb_log2``          in   3      pages per block as log2, held constant during a sequence
====================  ===  =====  ====================================================================

Ready with slack
~~~~~~~~~~~~~~~~

The ``cmd``, ``dump`` and ``rd`` streams each have a valid and a registered
ready. The receiver holds ready high while it has at least 8 free entries. The
sender may send one item in a clock when the ready that it sampled in the clock
before was high. Both levels register the stream at the boundary, so up to 6
items can still arrive after ready falls, and the 8 entries of slack take them.
The receiver of ``cmd`` and ``dump`` is the partition, and that of ``rd`` is the
top. ``rsp``, ``syn`` and ``loc`` have no ready, and their receivers take every
item.

Commands
~~~~~~~~

==  ========  =========================================================  =================================================
Op  Name      Action                                                     Closing response
==  ========  =========================================================  =================================================
0   RESET     resets both dies, ``cmd_die`` and ``cmd_row`` are ignored  when both dies are ready
1   ERASE     erases the block                                           when the erase ends, ``rsp_fail`` from FAIL
2   PROGRAM   programs the page from the next 8,213 dump bytes           see below
3   READ      reads the page to the ``rd`` stream                        when the page's last data byte has gone to ``rd``
4   MARKER    reads column 8,192 of the page                             when the byte is read, with it in ``rsp_data``
5   MARK_BAD  programs 0x00 at column 8,192 of the page in ``cmd_row``   when the program ends, ``rsp_fail`` from FAIL
==  ========  =========================================================  =================================================

Every command gets exactly one closing response. It carries the command's op,
die and row, except that a cancelled command closes with op 7 and the closing
response of a PROGRAM without ``cmd_final`` may report a failed earlier page in
``rsp_row``. Commands run in order, except that a command for one die may start
while the other die is busy. The top never sends op 6 or 7, and the partition
drops them without a response.

A one-clock pulse on ``cmd_cancel`` takes back every command that waits in the
partition's queue, the one sent in the same clock included. Each closes with a
response of op 7 (CANCELLED), with its die and row, and never reaches the NAND
bus. Commands already started run to their own closing response, and commands
sent after the pulse wait behind the cancelled ones. The top pulses
``cmd_cancel`` on all four partitions when a scan, an arming or a restore is
stopped.

A PROGRAM without ``cmd_final`` ends with 15h and closes when the die takes the
page. Its ``rsp_fail`` is FAILC, and when FAILC is 1, ``rsp_row`` is the earlier
page of that die that failed. The partition ignores FAILC on a die's first
program after any other operation on that die, because it then refers to no page
of this dump.

A PROGRAM with ``cmd_final`` set, or one whose first record copy carries the flag
0xF8 (column 8,519), is final. It ends with 10h and closes after the arrays of
both dies are idle. Before its closing response the partition sends a failure report (op
PROGRAM, ``rsp_fail`` 1, the failed page's die and row) for each of these that
failed:

* the page before it on the same die (FAILC),
* the other die's last page, if that was taken with 15h (FAIL, read with 70h once
  ARDY is 1).

The closing response carries the command's own die and row, and ``rsp_fail`` is
FAIL for the page itself. A final program therefore gives one to three
responses, and the top closes it on the response whose die and row are the
command's.

Dump stream
~~~~~~~~~~~

For each PROGRAM, in command order, the top sends exactly 8,213 bytes: the 8,192
data bytes of the page, then the 21 record bytes (columns 8,513 to 8,533). The
partition adds the parity and the 0xFF of column 8,192. The top may send a page's
bytes before the partition has started its program, as far as ``dump_ready``
allows.

Restore stream
~~~~~~~~~~~~~~

For each READ, in command order, the partition sends 21 record bytes with
``rd_record`` high, then the 8,192 corrected data bytes with ``rd_record`` low.
``rd_sector_end`` is high on data bytes 511, 1,023 and so on up to 8,191.
``rd_uncorrectable`` and ``rd_corrected`` are valid with ``rd_sector_end`` and 0
on every other byte.

Syndromes and locators
~~~~~~~~~~~~~~~~~~~~~~

For each codeword that it reads, the partition sends its six syndrome beats on
consecutive clocks, S1 and S3 first and S21 and S23 last. The top answers each
syndrome set with seven locator beats on consecutive clocks, in the order in
which the channel's sets were sent, with ``loc_data[25:13]`` of the last beat at
0. Without contention the last locator beat arrives at most 44 clocks after the
last syndrome beat leaves (37 planned), and contention adds at most 96 clocks.
The partition keeps one locator waiting while its search of the previous sector
runs.

Buffer peak and geometry
~~~~~~~~~~~~~~~~~~~~~~~~

``fill_peak`` holds the largest number of bytes in the restore buffer (written
and not yet released) since reset or the last ``peak_clear``. In the clock after
a ``peak_clear`` pulse it restarts from the current fill. The top pulses
``peak_clear`` on all four partitions when you write FILL_PEAK, and FILL_PEAK
reads the largest of the four values. ``ppb_log2`` carries PPB_LOG2 as sampled at
the start of the running sequence.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A write to GEOMETRY, ARM_BLOCKS, SCAN_BLOCKS, AGE or RESTORE_LEN during a
       sequence
     - The register takes the value at once and reads it back. The running
       sequence keeps the values sampled at its start, and the new value takes
       effect at the next sequence start.
   * - A CONTROL write during a sequence
     - Ignored, IRQ_STATUS bit 8 set, response OKAY. ABORT during a scan,
       arming or restore is the exception and stops it.
   * - A MAP_DATA access while a sequence runs and the allocators read the maps
     - The allocators go first. The access responds SLVERR and has no effect.
   * - A MAP_DATA access in the same clock as a sequence start, by CONTROL or
       ``power_fail``
     - The sequence starts, and the access responds SLVERR and has no effect.
   * - ``power_fail`` counting as high while the core serves a MAP_DATA access
     - The access completes and responds OKAY, and the dump starts after it.
   * - Two or more channels' syndrome sets at the solver in the same clock
     - Round robin, starting from the channel after the last one granted.
       Channel 0 goes first after reset.
   * - A CONTROL write in the same clock as ``power_fail`` starting a dump or
       stopping a sequence
     - ``power_fail`` wins. The write is ignored and sets IRQ_STATUS bit 8.
   * - A write of 1 to an IRQ_STATUS bit in the same clock as a new event on
       that bit
     - The event wins and the bit stays set.
   * - A write to AGE in the same clock as the end of a dump
     - The dump wins, and AGE becomes the dump's AGE plus 1.
   * - A write to FILL_PEAK in the same clock as a new peak
     - The peak restarts from the fill of the clock after the write.
   * - A read and a write taken in the same clock
     - The read returns the value from before the write, except MAP_DATA,
       where the read returns the word written.
   * - Commands for the two dies of a channel
     - Run in order. A command for one die may start while the other die is
       busy, and responses come in the order in which the commands close.


Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The core and the four partitions reset. The NAND outputs go idle (both
       ``ce_n`` bits high, ``we_n`` and ``re_n`` high, ``cle``, ``ale``,
       ``dq_oe`` and ``dqs_oe`` low, ``wp_n`` low). ``s_axis_tready`` and
       ``m_axis_tvalid`` go low. Any sequence is abandoned, and the erase
       limits go to 0, so nothing is armed. The core registers read their reset
       values and STATUS bit 5 is 1. The axil registers keep their values, and
       ``irq`` follows them. A MAP_DATA access or a CONTROL write responds
       SLVERR, and every other access responds as usual. The map SRAMs keep
       their contents. When the reset ends, the dies get the boot reset.
   * - ``axil_rst_n`` alone
     - The axil registers return to their reset values, and ``irq`` goes low.
       ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` stay low, so
       no access is taken until the reset has passed its synchronizer, and
       ``s_axil_bvalid`` and ``s_axil_rvalid`` are low. The core goes on with
       any running sequence, using the values sampled at its start. Events that
       occur during the reset are lost, and so is the AGE update of a dump that
       ends during it.
   * - both
     - Everything returns to its reset value, and the map SRAMs keep their
       contents. Every reset of both levels acts as soon as both pins are
       low, without a clock, so the NAND outputs are idle from power-up.

No port accepts a transfer while the logic behind it is in reset. ``cmd_ready``,
``dump_ready`` and ``rd_ready`` are low while their receiver is in reset, and
``rsp_valid``, ``syn_valid``, ``loc_valid``, ``rd_valid`` and the NAND outputs are
idle while their sender is.

After ``axil_rst_n`` rises, an access that arrives in the first clock waits until
the reset has passed its synchronizer (two ``axil_clk`` clocks) and is then
served as usual. After ``rst_n`` rises, a CONTROL write or a MAP_DATA access
responds SLVERR until the core's synchronizer releases it (two ``clk`` clocks)
and STATUS bit 5 falls, and a MAP_DATA access goes on responding SLVERR until
the boot reset of the dies has ended and STATUS bit 4 falls. Every other access
is served as usual throughout.
