Runs
====

Every run that decided something, newest last, with its record. Setup is at
``slow_1p08V_125C`` in the func mode with 5% OCV, 8% aging and 0.25 ns
uncertainty. Hold is the worst of the slow and fast corners once the clock tree
exists. Cell area leaves macros out unless the row says otherwise. "n/a" marks a
figure that the stage does not have yet.

The RTL was frozen at commit ``249b168``, after the fixes of the plan's second
review and the register that the sign-off timing of run 06 asked for in the
map update. Two changes followed with reasons from reports (``d59d8e7``): the
map groups, for the map read paths that missed setup in runs 09 and 10, and
the partitions' power-up clear, for the gate-level runs from random starts of
run 09. Runs 11 to 14 build that RTL: a partition of 1,229.28 x 684.18 um,
whose utilization is 55.1% after the ECO, and a top of 5,800.32 x 1,160.46 um
(6.73 mm2) up to run 13 and of 5,600.16 x 1,118.88 um (6.27 mm2) from run 14. Run 15 measured the
top at the goal's 5.38 mm2 outline without routing it, and run 16 checked the
hand-off views and ran every DRC deck on the layouts of run 14. Run 17 builds
the RTL of ``191626b``, in which the solver arbiter is split into a slice per
channel, and closes the top on 5,196.00 x 1,035.72 um (5.38 mm2) with the
partition's Metal5 band. Run 18 is release 1.0: both levels with the release
bars from a clean checkout of ``5ba8165``. Run 19 builds the RTL of
``42dcf9e``, which mends five faults that the testbench found in release
1.0, and run 20 is release 1.1. Run 21 repeats release 1.1's run on a new
machine with the sign-off command at version 1.6d. Later RTL changes need a reason from a report, a review or a
failing test.

.. csv-table::
   :file: runs.csv
   :header-rows: 1
