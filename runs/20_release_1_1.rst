Release 1.1
===========

Run 19 built the mended RTL on both levels and signed them off with whole
runs that wrote the record. This run makes the release runs at the release
commit ``081b785``: ``make signoff`` on a clean clone, with ``build/``
linked to an empty folder, which builds both levels from the committed files
and runs the sign-off command on each with its release bars (``--release``),
the partition first, then the project's own checks.


The build
---------

``make signoff`` started at 01:42 UTC on a clean clone of ``081b785`` with
``build/`` linked to an empty folder under ``/var/cache``, and ended with
exit status 0 after 35 min 4 s. ``make signoff-build`` inside it took
about 5 min 40 s for synthesis and layout of both levels and the partition's
views. Its synthesized netlists, both levels' final DEF and the partition's
views are byte for byte those of run 19, from which both levels' recorded
runs were made.


The release runs
----------------

``signoff run signoff/nvc_channel.toml --release`` took about 8 min 30 s and
``signoff run signoff/tinamou_nvc.toml --release`` about 17 min 20 s, slower
than in run 18 because the bench's ``power_fail`` run now holds three tests
and the mutants repeat it. With the release bars the kit's extra DRC rules
are left out of the top, a release of over 10,000 cells; run 19's whole run
ran them on the same layout with no marker. Each run's record check compared
its figures with those that run 19 wrote to ``runs/signoff.csv`` and found
them within their bounds.

::

    PASS  slack        63 of 63 items passed, 32 s
    PASS  lvs          10 of 10 items passed, 250 s
    PASS  drc          3 of 3 items passed, 390 s
    PASS  mutants      2 of 2 items passed, 502 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS nvc_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

::

    PASS  slack        72 of 72 items passed, 134 s
    PASS  lvs          11 of 11 items passed, 616 s
    PASS  drc          3 of 3 items passed, 660 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1038 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS tinamou_nvc: 30 passed; not applicable: lock, frozen, rebuilt, faults

Both verdicts are those of run 19's recorded runs, with the same figures:
setup +0.178 ns and +0.150 ns, hold +0.095 ns and +0.101 ns, die areas
841,049 um2 and 5,381,601 um2, no DRC marker.

The lock check had nothing to compare, because the clean clone stands
outside the workplace that holds the locked limits; run 19's runs compared
them and passed.


The project's checks in the same run
------------------------------------

After the two runs, ``make signoff`` ran the project's own checks on the
same build, and each passed: ``check-clock-trunks`` (216 and 420 trunks),
``check-flat-timing`` (skew 0.556 ns at slow and 0.307 ns at fast, setup
+0.008 ns), ``check-merged-coupling`` (setup +0.005 ns),
``strip-crossings`` (797, 1,123 and 832 nets), ``check-ir-drop`` (0.213%
and 0.215% added), ``check-supply-em``, ``four-state`` and ``scan-shift``
(24 chains). CI (``.ci/run``) on a clean clone of ``081b785``, with an empty home, took
16 min 45 s and passed.


The hand-off
------------

``make handoff`` on the same build wrote 42 files (657.7 MB). Against
``handoff/MANIFEST.txt`` as written from run 19's build (``ce9973d``), 40
files are byte for byte the same; the two GDS files have the same sizes and
differ in their stream dates, as in runs 16 and 18. The release is commit
``081b785``, tagged ``v1.1``.
