Runs
====

Every run that decided something, newest last, with its record. Setup is at
``slow_1p08V_125C`` in the func mode with 5% OCV, 8% aging and 0.25 ns
uncertainty. Hold is the worst of the slow and fast corners once the clock tree
exists. Cell area leaves macros out unless the row says otherwise. "n/a" marks a
figure that the stage does not have yet.

.. csv-table::
   :file: runs.csv
   :header-rows: 1
