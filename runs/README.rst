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

``signoff.csv`` is written by the sign-off command's ``--record`` from the
whole run of run 12, and the record check holds later runs within 2% of it.
The pictures are ``layout.png`` (placed) and ``layout_routed.png`` (routed),
made by ``make picture`` and ``make picture-routed``, of run 12.
