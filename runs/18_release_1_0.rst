Release 1.0
===========

Run 17 signed both levels off on the 5.38 mm2 outline with nothing open. This
run makes the release runs at the release commit ``5ba8165``: ``make
signoff`` on a clean clone, with ``build/`` linked to an empty folder, which
builds both levels from the committed files and runs the sign-off command on
each with its release bars (``--release``), the partition first, then the
project's own checks.


The build
---------

``make signoff`` started at 15:22 UTC on a clean clone of ``5ba8165`` with
``build/`` linked to an empty folder under ``/var/cache``, and ended with
exit status 0 after 30 min 54 s. ``make signoff-build`` inside it took
7 min 8 s for synthesis and layout of both levels and the partition's
views. Its synthesized netlists, both levels' final DEF and netlists and
the partition's views are byte for byte those of run 17, from which both
levels' recorded runs were made.


The release runs
----------------

``signoff run signoff/nvc_channel.toml --release`` took about 6 minutes and
``signoff run signoff/tinamou_nvc.toml --release`` 13 min 44 s. With the
release bars, the kit's extra DRC rules are left out of the top, a release
of over 10,000 cells; run 17's whole run ran them on the same layout with
no marker. Each run's record check compared its figures with those that run
17 wrote to ``runs/signoff.csv`` and found them equal. The lock check had
nothing to compare, because the clean clone stands outside the workplace
that holds the locked limits; run 17's runs compared them and passed.

::

    PASS  slack        63 of 63 items passed, 50 s
    PASS  lvs          10 of 10 items passed, 210 s
    PASS  drc          3 of 3 items passed, 312 s
    PASS  mutants      2 of 2 items passed, 355 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS nvc_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

::

    PASS  slack        72 of 72 items passed, 154 s
    PASS  lvs          11 of 11 items passed, 722 s
    PASS  mutants      2 of 2 items passed, 789 s
    PASS  drc          3 of 3 items passed, 823 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS tinamou_nvc: 30 passed; not applicable: lock, frozen, rebuilt, faults

Both verdicts are those of run 17's recorded runs, with the same figures:
setup +0.584 ns and +0.203 ns, hold +0.095 ns and +0.076 ns, die areas
841,049 um2 and 5,381,601 um2, no DRC marker.


The project's checks in the same run
------------------------------------

After the two runs, ``make signoff`` ran the project's own checks on the
same build, and each passed: ``check-clock-trunks``, ``check-flat-timing``
(skew 0.492 ns at slow and 0.257 ns at fast, setup +0.155 ns),
``check-merged-coupling`` (setup +0.150 ns), ``strip-crossings``,
``check-ir-drop``, ``check-supply-em``, ``four-state`` and ``scan-shift``.
CI (``.ci/run``) on a clean clone of ``5ba8165``, with an empty home, took
12 min 55 s and passed.


The hand-off
------------

``make handoff`` on the same build wrote 42 files (625.4 MB). Against
``handoff/MANIFEST.txt`` of ``5ba8165``, 40 files are byte for byte the
same; the two GDS files have the same sizes and differ in their stream
dates, as in run 16. The release is commit ``5ba8165``, tagged ``v1.0``.
