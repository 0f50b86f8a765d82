Release 1.1 on a new machine
============================

This run repeats run 20's release run on a machine built afresh: Debian
13.6, 15 cores of an Intel Xeon at 2.00 GHz and 48 GiB, with the same
synthesis, layout, simulation and equivalence programs (the versions in
``tools/README.rst``) and the sign-off command at version 1.6d. It asks
whether the committed files still rebuild release 1.1 byte for byte and
sign it off with the command as it now stands. No file that the build reads
changed since ``081b785``; the run was made on a clean clone of ``ae57d91``.


The build
---------

``make signoff`` started at 04:06 UTC on a clean clone of ``ae57d91``, with
``build/`` linked to an empty folder under ``/var/cache``, and ended with
exit status 0 after 62 min 25 s (run 20: 35 min 4 s on the machine before).
``make signoff-build`` took about 9 minutes. Both levels' final DEF files are
byte for byte those listed in ``handoff/MANIFEST.txt``, which was written from
run 19's build:

::

    0dff07f48fafbbad20e3de77bd05aa00b5a938798e25dbbee250d2bc34c6c38d  nvc_channel/final.def
    591802e06799c7e2424d4a4421fcba1cb9b32870f764dc21666c866e2347292f  tinamou_nvc/final.def

The layouts are therefore run 19's, and so is the picture
(``images/19_tinamou_nvc_final.png``).


The release runs
----------------

``signoff run signoff/nvc_channel.toml --release`` took about 17 min 30 s and
``signoff run signoff/tinamou_nvc.toml --release`` about 29 min 45 s, each about
twice its time in run 20 on the slower cores of this machine.

::

    signoff 1.6d: nvc_channel (block, ihp-sg13g2)
    PASS  slack        63 of 63 items passed, 60 s
    PASS  bench        15 of 15 items passed, 612 s
    PASS  lvs          10 of 10 items passed, 615 s
    PASS  drc          3 of 3 items passed, 823 s
    PASS  mutants      2 of 2 items passed, 1004 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS nvc_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

::

    signoff 1.6d: tinamou_nvc (block, ihp-sg13g2)
    PASS  slack        72 of 72 items passed, 440 s
    PASS  bench        16 of 16 items passed, 1049 s
    PASS  lvs          11 of 11 items passed, 1321 s
    PASS  drc          3 of 3 items passed, 1519 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1779 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS tinamou_nvc: 30 passed; not applicable: lock, frozen, rebuilt, faults

Every figure that the runs print equals run 19's: setup +0.178 ns and
+0.150 ns, hold +0.095 ns and +0.101 ns, 14,333 and 36,079 synthesized
cells, 17.32 mW and 107.9 mW, and the bench's workload figures (532 and 709
clocks a codeword, 132.9 and 100.5 MB/s, buffer peak 642 bytes, 4,598, 1,754
and 22,705 clocks from stop to dump). Each record check compared them with
``runs/signoff.csv`` and found them within their bounds. As in run 20, the
lock check had nothing to compare, because the clone stands outside the
workplace that holds the locked limits, and the kit's extra DRC rules were
left out of the top's release run; run 19's whole run ran them on the same
layout with no marker.


The project's checks in the same run
------------------------------------

Each passed, with run 19's figures: ``check-clock-trunks`` (216 and 420
trunks, none off Metal4 and Metal5 or under double width),
``check-flat-timing`` (skew 0.556 ns at slow and 0.307 ns at fast, setup
+0.008 ns, hold +0.298 ns at slow and +0.099 ns at fast),
``check-merged-coupling`` (setup +0.005 ns), ``strip-crossings``,
``check-ir-drop`` (0.213% on VDD and 0.215% on VSS added across both
levels), ``check-supply-em`` (worst 0.837 of the carried limit, the
partition's VSS Metal1 rail), ``four-state`` and ``scan-shift`` (24 chains).


The hand-off
------------

``make handoff`` on the same build took 1 min 29 s and wrote 42 files
(657.7 MB). Against the committed ``handoff/MANIFEST.txt``, 40 are byte for
byte the same; the two GDS files have the same sizes and differ in their
stream dates, as in run 20. ``make check-handoff check-views`` then passed
every check in 7 min 13 s, the models' timing against the layouts in each
mode at the slow and fast corners included.


What was not run
----------------

No whole sign-off run with ``--record``, and no DRC with the kit's extra rules:
the layouts are byte for byte run 19's, which ran both.
