===========================================================
Run 17: where 2.0's wire and units lie, against 1.0 and 1.1
===========================================================

Run 17 reads the routed DEFs of runs 12 (1.0), 13c (1.1) and 16d (2.0), as
the release run of 2.0 rebuilt them on a clean clone of commit 042a877
(databases 89fd410f...aa43, 895ba2fa...1ac6 and 00f0d8e0...a1e9), and
says where 2.0's extra wire lies and where each unit's cells were placed.
It changes no layout: the three layouts and their sign-off runs are those
of their release records. Two scripts, new with this run, made every figure
below:

- ``make compact-wire`` runs ``scripts/wire_classes.py`` on each routed DEF:
  the routed wire of every net by class (clock nets, scan-only nets, nets
  with a macro pin, and the other signal nets, called logic here), by
  layer, by the region that holds each segment's midpoint (left column,
  macro band with its halo, and the region above it), and by span, the half
  perimeter of the box around the net's routed segments.
- ``make compact-unit-regions`` runs ``scripts/unit_regions.py``: the cell
  area of each unit in the left column and in the left and right halves of
  the region above the band, a cell counting by its centre and belonging to
  the unit that opens its instance name. Cells whose names carry no unit
  (gates merged by synthesis, repair and tree buffers, taps: 6,206.5 of
  12,946.1 um2 in 2.0) are counted apart as unnamed, so a unit's figure is
  that of its registers and of the cells that kept its name.

Both write into ``build/compact/compare``. Each stops with FAIL on a DEF
cut short (tried on the first 2 MB of the 2.0 DEF) and ``unit_regions.py``
on a cell without a LEF size (tried with the technology LEF alone). The
totals of ``wire_classes.py`` equal the wire lengths of the sign-off runs
to the micron: 1,007,134, 1,012,265 and 1,069,389 um. The two targets, run again
on the build of ``.ci/run`` on a clean clone of commit 9374048, gave the
same six tables.

1. Wire by class
================

.. code-block:: text

   1.1 (run 13c)
   class       nets unrouted     wire um      box um  detour        M2        M3        M4        M5        M6        M7
   clock       1609        0      60,547      48,301   1.254     4,699    15,027    11,358     6,581    10,671    12,210
   scan        1085        0       1,974       1,926   1.025       427       698       441       150       237        21
   macro       3045        0     241,148     236,957   1.018     3,347    19,838    13,487    95,720    69,497    39,259
   logic      86773       47     708,596     635,979   1.114   119,587   181,447   167,116    87,981   112,992    39,472
   all        92512       47   1,012,265     923,162   1.097   128,059   217,011   192,403   190,433   193,398    90,962

   2.0 (run 16d)
   clock       1897        0      73,751      61,999   1.190     5,123    13,597    16,094     7,779    17,700    13,458
   scan        1365        0       1,968       1,864   1.056       668       504       436       158       199         3
   macro       3044        0     243,688     238,749   1.021     2,416    19,302    12,758    94,060    72,295    42,857
   logic      87043       47     749,982     666,281   1.126   128,802   186,484   174,113    88,804   127,131    44,648
   all        93349       47   1,069,389     968,893   1.104   137,009   219,888   203,401   190,801   217,325   100,967

The 47 unrouted nets have one pin each in both layouts: the 46 unread input
ports that the structure check lists, and the unused output of one tie
cell. Of 2.0's 57,124 um more than 1.1:

- Logic nets, +41,386 um (+5.8%). Nets that span less than 50 um carry
  474,943 um in 1.1 and 474,401 um in 2.0; all of the growth is in nets
  that span 50 um or more: 3,075 nets with 233,653 um in 1.1, 3,454 nets
  with 275,580 um in 2.0 (+41,927 um). The widths of their boxes add up to
  160,584 and 186,226 um (+25,642), their heights to 54,455 and 60,577 um
  (+6,122), and the rest is detour: their wire is 1.087 times their box
  half perimeters in 1.1 and 1.117 in 2.0. By layer the most is on M6
  (+14,139 um) and M2 (+9,215 um).
- Clock nets, +13,204 um (+21.8%). The clock tree of 2.0 has 1,897 nets
  against 1,609: the clock tree step created 1,711 buffers for ``clk``,
  1,434 of them at the leaves, against 1,419 and 1,219 in 1.0 (its logs),
  with the same settings. Tree nets that span 50 um or more carry 37,416 um
  (387 nets) against 20,606 um (181 nets). The fanout counts in the same
  logs show smaller leaves: 169 tree buffers of 2.0 drive 7 pins or fewer
  against 29 in 1.0, and 426 drive 11 or fewer against 230, with at most
  24 pins a leaf in both; and the tree's paths are 8 to 11 buffers deep
  against 8 to 9. 2.0's rows are fuller (74.77% against 66.25%), which
  leaves less room for a leaf buffer beside its registers. That is the
  likely cause of the smaller leaves; no run has shown it.
- Nets with a macro pin, +2,540 um (+1.1%), although the channels are
  7.344 um wide against 8.40 um: the narrower channels cost little wire.

By region, the logic wire over the band with its halo rose from 37,726 to
65,649 um, that above the band from 607,252 to 635,089 um, and that in the
left column fell from 63,222 to 48,484 um. Long horizontal nets along the
top of the band are counted in the band when their segments lie within
the halo; the number of signal nets without a macro pin that have wire in
the band rose from 872 to 1,546 (a count made with a one-off reading of the
same DEFs, not committed).

.. code-block:: text

   logic by span, 1.1 (run 13c) then 2.0 (run 16d)
   class    span um      nets     wire um    width um   height um
   logic    25-50         4192     177,925      95,006      57,609
   logic    50-100        2971     221,312     151,735      51,767
   logic    100+           104      12,341       8,849       2,688

   logic    25-50         4297     185,076      99,042      57,981
   logic    50-100        3268     252,210     169,826      56,305
   logic    100+           186      23,370      16,400       4,272

2. Units by region
==================

.. code-block:: text

   2.0 (run 16d), cell area in um2 and share of the unit (excerpt: the
   smaller units and the column "elsewhere", 0.0 for every unit, left out)
   unit                           um2              left        upper_left       upper_right
   u_shadow                    3482.8     596.9   17.1%    2548.3   73.2%     337.6    9.7%
   u_pred_queue                 837.6       0.0    0.0%       0.0    0.0%     837.6  100.0%
   u_lookup                     715.0      24.1    3.4%     206.7   28.9%     484.2   67.7%
   u_replace                    569.8       0.0    0.0%       0.0    0.0%     569.8  100.0%
   u_return_stack               348.1       0.0    0.0%       0.0    0.0%     348.1  100.0%
   u_fill                       337.9      46.6   13.8%     154.5   45.7%     136.8   40.5%
   u_miss                       150.2       0.4    0.2%     108.3   72.1%      41.6   27.7%
   u_fetch_out                  120.2       0.0    0.0%       0.0    0.0%     120.2  100.0%
   u_regs                        78.1      77.7   99.5%       0.0    0.0%       0.4    0.5%
   unnamed                     6206.5     436.0    7.0%    2958.6   47.7%    2811.9   45.3%
   all                        12946.1    1206.1    9.3%    5976.4   46.2%    5763.6   44.5%

   1.0 (run 12), the same regions of its own outline (excerpt)
   u_shadow                    3482.3     820.3   23.6%    2661.3   76.4%       0.7    0.0%
   u_lookup                     715.0       1.1    0.2%     224.3   31.4%     489.6   68.5%
   u_fill                       338.6      66.1   19.5%     194.2   57.3%      78.4   23.1%
   u_miss                       149.6       0.4    0.2%     132.8   88.8%      16.4   11.0%
   u_regs                        66.2      66.2  100.0%       0.0    0.0%       0.0    0.0%
   all                        12794.5    1376.6   10.8%    6244.7   48.8%    5173.1   40.3%

Two things follow.

**The plan of the units is kept for the register logic only.** Section
14.3 of the specification placed the fill, miss and register logic in the
left column, and the region plan of 2.0 (section 14.7) budgeted the column
for them. The placer has no region constraint, and in all three layouts the
left column holds the register logic (99.5% in 2.0) and a share of the
shadow map (596.9 um2 of 2.0's 1,206.1 um2 there), while the fill unit has
13.8% of its named area there (19.5% in 1.0) and the miss unit 0.2%; both
sit mostly in the upper left, and in 2.0 also in the upper right (the table
above). The region densities
stayed within the plan all the same (specification, section 14.7), since
the shadow map took the place that the plan gave to fill and miss. The
specification now says what was placed; the layouts are unchanged.

**2.0's units are spread wider.** In 2.0 the shadow map reaches past the
middle of the top edge (9.7% of its named area in the upper right, none in
1.0), as the plan of section 14.7 allowed, and the fill and miss units
moved towards the right (40.5% and 27.7% of their named area in the upper
right, against 23.1% and 11.0%). The region above the band is 58.23 um high
in 2.0 against 66.87 um in 1.0, so the same cells take more of its width.
This agrees with the growth of the long logic nets in their width (section
1), but no net was traced from one unit to another, so it is the likely
cause and not a shown one.

3. Not run
==========

No layout was changed or rerun, and no setting was tried against these
findings: a region constraint for the fill and miss units, or a tree
setting against the longer tree nets, would make a new layout, which
release 2.0 does not take. The tree's extra buffers were counted from the
logs; the fuller rows as their cause are a reading, not tried by a run.
