Repairs of the vault's power-fail, stop and bad-block handling
===============================================================

A self-checking run of the top-level testbench against the specification and
the interface description found five faults in the RTL of release 1.0. Four of
them lose the saved image or the bad-block information. This run mends them,
adds a testbench case for each, and builds, closes and signs off both levels
again on the same outline (5,196.00 x 1,035.72 um). Every figure below was
measured on the layouts built from ``1ccc7b9``; the commits after it change no
file that the build reads.

.. image:: images/19_tinamou_nvc_final.png

.. image:: images/19_nvc_channel_final.png


The faults and their mends
--------------------------

=====================================  ===========================================  ===================================================
Fault                                  Cause                                        Mend (``42dcf9e``)
=====================================  ===========================================  ===================================================
A power failure that met the end of a  the vault acted on the one-clock rise of     every decision reads the filtered level: idle
stopped scan, arming or restore was    ``power_fail``, which the drain states       starts a dump while it is high and a die is armed,
lost (one offset in 23 of each)        dropped on their way to idle                 each drain starts one when it was or is high
A stopped sequence still started       a stop held back only the vault's next       the partition gets ``cmd_cancel``, which takes the
commands that waited in a partition's  command                                      waiting commands out of its queue and answers each
8-entry queue                                                                       with op 7; the vault pulses it at every stop
A block whose erase and marker         the marker program's result was not          the marker goes on the last page if page 0 fails,
program failed was skipped by the      checked                                      and the die's walk ends below a block that keeps
dump and found good by the next scan                                                no marker
A map bit set below an armed die's     only an arming marks host-set blocks, and    such a write responds SLVERR; a dump waits for a
erase limit changed the dump's block   the dump's start read the map before a       map access already taken
order without a marker                 write that had answered OKAY
An AXI4-Lite reset alone during a      the core took the word from the register     the vault takes the word with the request
MAP_DATA write wrote 0                 file three clocks after the request
=====================================  ===========================================  ===================================================

Each testbench case (``4107da8``) fails on the RTL of release 1.0 and passes
on the mended RTL, run alone by its name in the simulator:

::

    power_fail_edges: BENCH FAIL: 3 checks failed, the first: scan: power_fail -9 clocks from the irq, no dump within 334 clocks, STATUS 00000008
    stop_queue: BENCH FAIL: 105 checks failed, the first: ABORT during a marker program: ch1 die1 starts an erase (row 000300) 1774 clocks after the stop, busy at the stop
    marker_fail: BENCH FAIL: 8 checks failed, the first: arming with failed marker programs: ERASE_LIMIT of die 5 reads 4, expected 1
    map_armed: BENCH FAIL: 17 checks failed, the first: a MAP_DATA write that sets block 0 bad below the erase limit of 3 responds 00
    axil_reset_map: BENCH FAIL: 2 checks failed, the first: axil_rst_n falling 3 clocks from the offer of a MAP_DATA write leaves 00000000 in the word

The sign-off command allows the bench twelve runs, and it had twelve. The new
cases therefore run after the test of four existing runs (``power_fail``,
``factory_bad``, ``control`` and ``resets``), with a restart of the design,
the NAND and bus models and the bench's state between two tests. The twelve
runs take about 31 s together in Verilator, of which the ``power_fail`` run
takes 14.6 s. The workload's figures are cycle for cycle those of release 1.0
(532 and 709 clocks between codeword starts, 132.9 and 100.5 MB/s, buffer
peak 642 bytes; 830 bytes and 132.3 MB/s in ``make bench-round-trip`` and
``make bench-roots-8``, round trip 40 and 136 clocks), because a cancel only
happens at a stop.

The stop cases measure the wait from ``power_fail`` to ``s_axis_tready``. The
worst waits were 4,598 clocks in an arming (tBERS 3,000, tPROG 1,493 and tR
2,000 clocks, 98 clocks over max(tBERS, tR) + tPROG), 1,754 in a scan (tR
2,000) and 22,705 in a restore. The integration notes' table had the restore
row at 2 (tR + 64.8 us), which holds only at 8 Chien roots: a stopped page
drains at the restore rate, so the row is now 2 (tR + 8,640 x 8 /
``CHIEN_ROOTS`` clocks). The arming row now counts a marker read in flight.


Closing the new layouts
-----------------------

The partition gains ``cmd_cancel``, a 4-bit cancel count and a third response
source. Built again, its setup fell from +0.584 to +0.178 ns at the input
port ``loc_valid``, and its clock tree reached its flops 0.35 ns later (1.88
to 1.98 ns in the tree builder's own report, against 1.52 to 1.65 ns, with 28
levels against 24). The placement moved too: the encoder's 156 flops, at the
south edge before, now stand in the band over the west end of the SRAM strip,
and after the band step its clock gate stands 600 um east of them. The deepest branch runs
through the restore domain's gate, behind a chain of small inverters that
balances it against another branch. The cause of the deeper tree was not
traced further. Moving both clock gates to the centres of their registers
before the tree was tried on a scratch build: the tree kept 28 levels, the
top then missed setup by 0.845 ns after its first ECO round, and the change
was taken out.

The top balances its clock against the partitions' flops, so its flops came
0.37 ns later too, and the partitions' flops stood 0.19 ns after the top's on
average (0.10 ns before). The top's closing ECO repaired setup to 0.05 ns in
its first round and to 0 in the later ones, and left +0.002 ns. In flat
timing, where the port budgets count from the mean arrival over both levels,
``m_axis_tready`` into the gatherer failed by 10 ps. Every ECO round now
repairs to 0.1 ns (``1ccc7b9``): 1,409 nets in the first round and 72 in the
second, no routing violation.

======================================  =================  ==================
Figure                                  Release 1.0        This run
======================================  =================  ==================
Partition setup, slow                   +0.584 ns          +0.178 ns
Top setup, slow                         +0.203 ns          +0.150 ns
Flat setup, slow                        +0.155 ns          +0.008 ns
Flat setup with merged coupling         +0.150 ns          +0.005 ns
Hold, partition / top / flat            +0.095 / +0.076    +0.095 / +0.101
                                        / +0.099 ns        / +0.099 ns
Flat skew, slow / fast                  0.492 / 0.257 ns   0.556 / 0.307 ns
Partition cells, synthesized / placed   14,348 / 18,027    14,333 / 17,972
Top cells, synthesized / placed         36,106 / 53,180    36,079 / 52,347
Top wire length                         5.26 m             5.56 m
Strip crossings at W/4, W/2, 3W/4       752 / 1,049 / 844  797 / 1,123 / 832
Models' largest pessimism               97.1 ps            88.6 ps
======================================  =================  ==================

The flat figures come from ``make check-flat-timing`` and ``make
check-merged-coupling``. Their worst paths are the partitions' scan inputs
(``scan_in[14]`` into ``u_channel3``'s encoder, +0.008 ns), which run from the
partition's pins in the east column to the encoder at its west end.


Sign-off
--------

Both levels had a whole run with ``--record`` on the layouts of ``1ccc7b9``,
the partition's first, and the figures went into ``runs/signoff.csv``
(``081b785``). The partition's run took 12 min 24 s and the top's 45 min,
with every DRC deck of the kit; the slowest deck, one part of the extra
rules on one thread, took 2,240 s (3,348 s on the layouts of run 17).

::

    PASS  slack        63 of 63 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       27 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nvc_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

::

    PASS  slack        72 of 72 items passed, 169 s
    PASS  ir           2 of 2 items passed, 780 s
    PASS  lvs          11 of 11 items passed, 880 s
    PASS  mutants      2 of 2 items passed, 1094 s
    PASS  drc          3 of 3 items passed, 2694 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       28 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tinamou_nvc: 30 passed; not applicable: frozen, rebuilt, faults, record

A first pair of runs with the release bars on the same layouts ended with
every check passing but ``record`` (the figures had moved) and, at the top,
``levels`` (the partition's run had failed on its record); a record can only
be written in a run without the release bars.

The project's own checks on the same layouts passed: ``check-clock-trunks``
(216 and 420 trunks), ``check-flat-timing``, ``check-merged-coupling``,
``strip-crossings`` (797, 1,123 and 832 nets), ``crossing-table`` (at most
74% of the tracks, at W/2 and the box's west edge), ``check-ir-drop`` (0.213%
and 0.215% added), ``check-supply-em`` (worst 0.837 of the carried limit, a
Metal1 rail of the partition inside its band), ``four-state``, ``scan-shift``
(24 chains of 604 and 692 flops), ``check-bad-inputs``, ``check-handoff``
(never optimistic, at most 88.6 ps pessimistic) and ``check-views``. ``make
unit-sizes`` gives the vault 5,788 cells (5,310 before). ``make pin-table``
wrote the integration notes' pin table again, because the top's north pins
moved. CI (``.ci/run``) on a clean clone of ``4107da8`` took 18 min 17 s,
beside the top's sign-off run, and passed.


What stays open
---------------

- The margins are thin: 8 ps of flat setup and 5 ps with the merged
  coupling, and 0.556 ns of flat skew against the 0.6 ns limit. They follow
  from the partition's deeper clock tree, whose cause was not traced.
- ``axil_clk`` reaches the register file 0.58 to 0.79 ns before ``clk`` at
  the slow corner (late arrivals 4.063 to 4.081 ns against 4.656 to
  4.849 ns); every crossing meets timing with its own slack (at least
  0.307 ns of setup and 0.783 ns of hold, 0.41 and 0.91 ns on the layouts of
  run 17).
- The wire delay on which the models' 100 ps bound rests (1.07 ns in any
  delay arc) was measured on the layouts of release 1.0 and not again.
