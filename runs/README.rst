=====================
Kaleidoscope-TCF runs
=====================

Each row of the table below is one run of the flow or of the sign-off command
that decided something. The records beside this file give the failing paths or
report lines, the diagnosis and the fix. Slack figures are at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and the specified uncertainty, hold at the
fast corner, unless the row says otherwise.

.. csv-table:: Runs
   :file: runs.csv
   :header-rows: 1
