Runs
====

Every run that decided something, newest last, with its record. Setup is at
``slow_1p08V_125C`` in the func mode with 5% OCV, 8% aging and 0.25 ns
uncertainty. Hold is the worst of the slow and fast corners once the clock tree
exists. Cell area leaves macros out unless the row says otherwise. "n/a" marks a
figure that the stage does not have yet.

The RTL is frozen at commit ``249b168``, after the fixes of the plan's second
review and the register that the sign-off timing of run 06 asked for in the
map update. The freeze gives a die of 5,991.36 x 1,198.26 um (7.18 mm2) and a
partition of 1,151.04 x 729.54 um, whose utilization is 53.0% at placement and
54.6% after the ECO (run 07). Later RTL changes need a reason from a report, a
review or a failing test.

.. csv-table::
   :file: runs.csv
   :header-rows: 1
