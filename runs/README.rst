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

``signoff.csv`` is written by the sign-off command's ``--record``: the rows
of ``tcf`` from the whole run of run 12, those of ``tcf_eco1`` (revision 1.1)
from the whole run of run 13c, and those of ``tcf_compact`` (release 2.0)
from the whole run of run 16d, and those of ``tcf_compact_eco1`` (revision
2.1) from the whole run of run 18. The record check holds later runs of each
configuration within 2% of its rows. ``release_databases.sha256`` holds the
sha256 of the routed databases of releases 1.0 and 1.1, which ``make
release-check`` compares with the rebuilt ones, and
``release_2.0_database.sha256`` that of release 2.0, which ``make
compact-release-check`` compares with the one that ``make compact``
rebuilds. ``release_2.1_database.sha256`` holds that of revision 2.1, which
``make compact-eco-release-check`` compares with the one that ``make
compact-eco`` rebuilds.

The pictures of 1.0 and 1.1 are ``layout.png`` (placed) and
``layout_routed.png`` (routed), made by ``make picture`` and ``make
picture-routed``, of run 12, and ``layout_eco.png``, the routed layout of
run 13c with the ECO's cells framed, made by ``make eco-picture``
(``flow/picture_marked.py``). Those of 2.0, from run 16d, are made by ``make
compact-picture``: ``layout_compact.png`` (placed),
``layout_compact_congestion.png`` and ``layout_compact_density.png`` (the
global route's congestion and the cell density of the placement, as heat
maps over the cells and macros) and ``layout_compact_routed.png`` (routed,
with the signal wiring drawn faint so that the band, the channels and the
logic region show). ``layout_compact_eco.png`` is the routed layout of run 18 (2.1) with
the ECO's cells framed, made by ``make compact-eco-picture``.

Run 17 reads the routed layouts of runs 12, 13c and 16d without changing
them: ``make compact-wire`` gives the routed wire of each by net class,
layer, region and span, and ``make compact-unit-regions`` the cell area of
each unit by region, both into ``build/compact/compare``
(``run17_layout_compare.rst``).
